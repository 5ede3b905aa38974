import argparse
import sys

MIN_WINDOW = 64  # fewest compared bits for a delay to count as a chain length


def read_trace(path):
    chains = []
    with open(path) as trace:
        for line in trace:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                continue
            chain, clock, length, in_port, out_port, traced, inversions, walk, status, problems = fields
            chains.append({
                "chain": int(chain),
                "clock": clock,
                "length": int(length),
                "in_port": in_port,
                "out_port": out_port,
                "traced": int(traced),
                "inversions": int(inversions),
                "walk": walk,
                "status": status,
                "problems": problems,
            })
    return chains


def read_log(path, cycles):
    streams = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) != 4:
                continue
            domain, cycle, seen_in, seen_out = fields
            streams.setdefault(domain, []).append((int(cycle), seen_in, seen_out))
    for domain, rows in streams.items():
        if [row[0] for row in rows] != list(range(cycles)):
            raise ValueError(f"{path}: {domain} rows are not cycles 0 to {cycles - 1}")
    return streams


def bits(rows, column, chain):
    # %b prints bit 7 first
    return [row[column][7 - chain] for row in rows]


def as_int(stream):
    value = 0
    for position, bit in enumerate(stream):
        if bit == "1":
            value |= 1 << position
    return value


def seen_lengths(stream_in, stream_out):
    """Delays at which scan_out repeats scan_in exactly, with the polarity of each."""
    total = len(stream_in)
    value_in = as_int(stream_in)
    value_out = as_int(stream_out)
    found = []
    for delay in range(1, total - MIN_WINDOW + 1):
        window = ((1 << total) - 1) ^ ((1 << delay) - 1)
        differ = bin(((value_in << delay) ^ value_out) & window).count("1")
        if differ == 0:
            found.append((delay, 0))
        elif differ == total - delay:
            found.append((delay, 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("cycles", type=int)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    try:
        chains = read_trace(args.trace)
    except (OSError, ValueError) as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        return 1
    if not chains:
        print("SCAN-SHIFT FAIL: the listing holds no chain")
        return 1
    try:
        runs = [read_log(path, args.cycles) for path in args.logs]
    except (OSError, ValueError) as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        return 1

    failed = []
    for item in chains:
        chain, clock, length = item["chain"], item["clock"], item["length"]
        problems = [item["problems"]] if item["problems"] else []
        if chain not in range(8) or any(clock not in run for run in runs):
            problems.append(f"no {clock} cycles for chain {chain} in the simulation")
            print(f"chain {chain}  {clock:4}  length {length}  not simulated")
            print(f"  {'; '.join(problems)}")
            failed.append(chain)
            continue

        # Inversions come from the walk through the netlist, or from the flop count of the
        # listing where the walk did not reach the chain's scan_in.
        if item["walk"] == "complete":
            inversions, source = item["inversions"], "netlist"
        else:
            inversions, source = length, "listing"
        polarity = inversions % 2

        stream_in = bits(runs[0][clock], 1, chain)
        outs = [bits(run[clock], 2, chain) for run in runs]
        if any(bits(run[clock], 1, chain) != stream_in for run in runs[1:]):
            problems.append("runs shifted different patterns")
        if len(set(stream_in)) < 2:
            problems.append("pattern is constant")
        if args.cycles < length + MIN_WINDOW:
            problems.append(f"{args.cycles} cycles do not cover length {length}")

        compared = mismatches = unknown = 0
        for cycle in range(length, args.cycles):
            sent = stream_in[cycle - length]
            expected = sent if polarity == 0 else {"0": "1", "1": "0"}.get(sent, sent)
            values = {out[cycle] for out in outs}
            compared += 1
            if len(values) > 1 or values & {"x", "z", "X", "Z"}:
                unknown += 1
            elif values != {expected}:
                mismatches += 1
        if mismatches:
            problems.append(f"{mismatches} bits differ from the pattern of {length} cycles before")
        if unknown:
            problems.append(f"{unknown} bits unknown or different between start states")

        found = seen_lengths(stream_in, outs[0])
        if len(found) == 1:
            seen = str(found[0][0])
            if found[0][0] != length:
                problems.append(f"chain length seen is {found[0][0]}, listing has {length}")
            elif found[0][1] != polarity:
                problems.append(f"polarity seen is {found[0][1]}, expected {polarity}")
        else:
            seen = "none" if not found else "many"
            problems.append(f"scan_out repeats scan_in at {len(found)} delays")

        verdict = "fail" if problems else "pass"
        print(f"chain {chain}  {clock:4}  length {length}  seen {seen}  "
              f"inversions {inversions} ({source})  compared {compared}  "
              f"mismatches {mismatches}  unknown {unknown}  {verdict}")
        if problems:
            print(f"  {'; '.join(problems)}")
            failed.append(chain)

    if failed:
        print(f"SCAN-SHIFT FAIL: chains {' '.join(str(chain) for chain in failed)}")
        return 1
    print(f"SCAN-SHIFT PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
