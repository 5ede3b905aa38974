// Placeholder buffers at the end of each scan chain, rewired when the chains are stitched.
module kfit_scan_tail (
  output logic [7:0] scan_tail
);

  // Each input is tied low here and reconnected to the last flop of its chain by the scan insertion script.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    BUFx2_ASAP7_75t_R u_buf (
      .A (1'b0),
      .Y (scan_tail[chain])
    );
  end

endmodule
