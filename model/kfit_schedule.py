import argparse

import kfit_model as km

SLOT_BUSY = km.LAPS * km.LOOP_CYCLES


def issue_schedule(events, lanes):
    # Cycles in each record count from that event's obj_sof.
    free_at = [[0] * km.LOOP_CYCLES for _ in range(lanes)]
    records = []
    generator_free = 0
    for sof, count in events:
        cycle = max(sof + km.GEN_START, generator_free)
        decisions = []
        results = []
        lane_of = []
        while len(decisions) < count:
            entry = cycle + km.GEN_DEPTH
            slot = entry % km.LOOP_CYCLES
            lane = next((n for n in range(lanes) if free_at[n][slot] <= entry), None)
            if lane is not None:
                free_at[lane][slot] = entry + SLOT_BUSY
                decisions.append(cycle)
                results.append(entry + SLOT_BUSY + km.TAIL_DEPTH)
                lane_of.append(lane)
            cycle += 1
        generator_free = cycle
        records.append({
            "sof": sof,
            "count": count,
            "first_decision": decisions[0] - sof if decisions else None,
            "last_decision": decisions[-1] - sof if decisions else None,
            "last_result": max(results) - sof if results else None,
            "lanes": lane_of,
        })
    return records


def meets_schedule(record):
    if record["count"] == 0:
        return True
    return (record["last_result"] < km.COPY_CYCLE
            and record["last_decision"] < km.BUFFER_REUSE)


def full_stream(count, events=32, gap=km.MIN_EVENT_GAP):
    return [(n * gap, count) for n in range(events)]


def largest_cap(lanes, events=32):
    """Largest cap whose back-to-back full events all meet the schedule."""
    top = min(km.MAX_TRIPLETS, 29 * lanes)
    for cap in range(top, 0, -1):
        records = issue_schedule(full_stream(cap, events), lanes)
        if all(meets_schedule(r) for r in records):
            return cap, records
    return 0, []


def main():
    parser = argparse.ArgumentParser(description="Largest triplet cap and latency of the lane schedule.")
    parser.add_argument("--events", type=int, default=32)
    args = parser.parse_args()
    print("lanes  cap  last decision  last result  COPY_CYCLE  L")
    for lanes in (1, 2, 3):
        cap, records = largest_cap(lanes, args.events)
        last_decision = max(r["last_decision"] for r in records)
        last_result = max(r["last_result"] for r in records)
        print("%5d  %3d  %13d  %11d  %10d  %d"
              % (lanes, cap, last_decision, last_result, km.COPY_CYCLE, km.LATENCY))


if __name__ == "__main__":
    main()
