import kfit_model as km


def default_config(lanes=2, cap=None):
    return {
        "lanes": lanes,
        "cap": km.MAX_TRIPLETS if cap is None else cap,
        "latency": km.LATENCY,
        "qmin": 0,
        "res_msq": km.RES_MSQ_RESET,
        "win_lo": km.WIN_LO_RESET,
        "win_hi": km.WIN_HI_RESET,
    }


def capture_events(stream, run=True):
    """Accepted events (sof cycle, words) and the sequencer counters."""
    counters = {"EVENTS": 0, "DROP_EARLY": 0, "DROP_IDLE": 0, "OBJ_OVERFLOW": 0}
    events = []
    last_accepted = None
    window = None
    for cycle, (valid, sof, data) in enumerate(stream):
        if not valid:
            continue
        if window is not None and cycle - window["sof"] >= km.CAPTURE_CYCLES:
            window = None
        if sof:
            window = None
            if not run:
                counters["DROP_IDLE"] += 1
            elif last_accepted is not None and cycle - last_accepted < km.MIN_EVENT_GAP:
                counters["DROP_EARLY"] += 1
            else:
                counters["EVENTS"] += 1
                last_accepted = cycle
                window = {"sof": cycle, "words": [data]}
                events.append(window)
            continue
        if window is None:
            continue
        if len(window["words"]) < km.MAX_OBJECTS:
            window["words"].append(data)
        else:
            counters["OBJ_OVERFLOW"] += 1
    return events, counters


def run_stream(stream, config, tables, run=True):
    """Expected candidate stream, counters and per-event results."""
    events, counters = capture_events(stream, run)
    counters["TRIPLETS"] = 0
    output = [(0, 0)] * len(stream)
    for event in events:
        event["cand"], event["triplets"] = km.fit_event(event["words"], config, tables)
        counters["TRIPLETS"] += event["triplets"]
        last = event["sof"] + config["latency"]
        if last >= len(output):
            raise ValueError("stream ends before the words of the event at cycle %d" % event["sof"])
        for n, word in enumerate(event["cand"]):
            output[last - 3 + n] = (1, word)
    return output, counters, events
