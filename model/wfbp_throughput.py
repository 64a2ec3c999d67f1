# Backprojector throughput model

import collections

from wfbp_model import walk_voxels, beat_fields

READ_LATENCY = 2
STATUS_LATENCY = 8
HEADER_GAP = 32
ALL_BANKS = 0b1111


def ray_banks(window_channel):
    """Window banks that one ray's 2 x 2 neighborhood reads."""
    if window_channel % 4 == 3:
        return ALL_BANKS
    parity = (window_channel // 4) % 2
    return (1 << parity) | (1 << (2 + parity))


def issue_sequence(geometry, lane_view):
    """Bank masks of the issue stage in walk order, 0 for the empty cycle of a voxel with no ray."""
    sequence = []
    for a, b in walk_voxels(geometry.xmajor):
        count = 0
        for k in range(4):
            if lane_view.ray[k, b, a]:
                sequence.append(ray_banks(int(lane_view.window_channel[k, b, a])))
                count += 1
        if count == 0:
            sequence.append(0)
    return sequence


def pass_schedule(report, view_beats):
    """Issue sequences [view][lane] and chain beats [view] of one pass from the model's report."""
    sequences = []
    chains = []
    for view_report, beats in zip(report["views"], view_beats):
        geometry = view_report["geometry"]
        lanes = view_report["lanes"]
        sequences.append([issue_sequence(geometry, lane["rays"]) for lane in lanes])

        # header, three lane-data beats, samples, end-of-view command
        chain = [("header", None)] * 1 + [("lane", None)] * 3
        for tag, _ in beats:
            group, _, half_turn = beat_fields(tag)
            enables = [0 <= group - lane["crops"][half_turn % 2] <= 7 for lane in lanes]
            chain.append(("samples", enables))
        chain.append(("end", None))
        chains.append(chain)
    return sequences, chains


class Lane:
    def __init__(self, sequences, depth):
        self.sequences = sequences
        self.depth = depth
        self.occupancy = [0, 0, 0, 0]
        self.in_flight = [0, 0]
        self.claimed = 0
        self.releases = []
        self.loaded = collections.deque()
        self.current = None
        self.position = 0
        self.start = {}
        self.end = {}
        self.overflows = 0
        self.finished = 0


def simulate(sequences, chains, depth, rule="static", limit=300_000):
    """Cycle model of a pass. Returns per-view busy cycles per lane and the pass timing."""
    lanes = [Lane([view[lane] for view in sequences], depth) for lane in range(len(sequences[0]))]
    views = len(sequences)
    free_history = []
    pending = collections.deque()
    next_view = 0
    last_header = None
    first_issue = None
    last_issue = None
    cycle = 0

    while any(lane.finished < views for lane in lanes):
        if cycle > limit:
            return None

        # admit the next view
        if not pending and next_view < views:
            seen = free_history[cycle - STATUS_LATENCY] if cycle >= STATUS_LATENCY else True
            gap_ok = last_header is None or cycle - last_header >= HEADER_GAP
            if seen and gap_ok:
                pending.extend((kind, enables, next_view) for kind, enables in chains[next_view])
                last_header = cycle
                next_view += 1
        beat = pending.popleft() if pending else None

        for index, lane in enumerate(lanes):
            # free slots whose last read is made
            while lane.releases and lane.releases[0] <= cycle:
                lane.releases.pop(0)
                lane.claimed -= 1

            start_occupancy = list(lane.occupancy)
            reading = lane.in_flight[0]

            # write where the reads leave the banks free
            for bank in range(4):
                if not (reading >> bank) & 1 and lane.occupancy[bank] > 0:
                    lane.occupancy[bank] -= 1

            # take the chain beat
            if beat is not None:
                kind, enables, view = beat
                if kind == "header":
                    lane.claimed += 1
                    assert lane.claimed <= 2
                elif kind == "end":
                    lane.loaded.append(view)
                elif kind == "samples" and enables[index]:
                    for bank in range(4):
                        lane.occupancy[bank] += 1
                        if lane.occupancy[bank] > depth:
                            lane.overflows += 1
                            lane.occupancy[bank] = depth

            # start a loaded view once its writes are done
            if lane.current is None and lane.loaded and not any(start_occupancy):
                lane.current = lane.loaded.popleft()
                lane.position = 0
                lane.start[lane.current] = cycle

            # issue one ray, one empty cycle or nothing
            issued = 0
            if lane.current is not None:
                sequence = lane.sequences[lane.current]
                banks = sequence[lane.position]
                if banks == 0:
                    hold = False
                elif rule == "static":
                    hold = any(depth - occupancy <= READ_LATENCY for occupancy in start_occupancy)
                else:
                    # count the beat that may arrive in this cycle as well
                    hold = False
                    for bank in range(4):
                        flight = ((lane.in_flight[0] >> bank) & 1) + ((lane.in_flight[1] >> bank) & 1)
                        if depth - start_occupancy[bank] <= flight + 1:
                            hold = True
                if not hold:
                    issued = banks
                    lane.position += 1
                    if first_issue is None:
                        first_issue = cycle
                    if lane.position == len(sequence):
                        lane.end[lane.current] = cycle
                        lane.releases.append(cycle + READ_LATENCY)
                        lane.current = None
                        lane.finished += 1
                        last_issue = cycle if last_issue is None else max(last_issue, cycle)

            lane.in_flight = [lane.in_flight[1], issued]

        free_history.append(all(lane.claimed < 2 for lane in lanes))
        cycle += 1

    busy = [[lane.end[view] - lane.start[view] + 1 for lane in lanes] for view in range(views)]
    return {
        "busy": busy,
        "first_issue": first_issue,
        "last_issue": last_issue,
        "overflows": sum(lane.overflows for lane in lanes),
    }


def predict(sequences, chains, rays, depth, rule="static"):
    """Rays per cycle of a pass: from the slowest lane of each view, and over the whole pass."""
    ideal = sum(max(len(sequence) for sequence in view) for view in sequences)
    result = simulate(sequences, chains, depth, rule)
    if result is None:
        return {"depth": depth, "rule": rule, "ideal": rays / ideal, "per_view": 0.0,
                "pass": 0.0, "stalls": None, "overflows": None}
    slowest = sum(max(view) for view in result["busy"])
    stalls = slowest - ideal
    return {
        "depth": depth,
        "rule": rule,
        "ideal": rays / ideal,
        "per_view": rays / slowest,
        "pass": rays / (result["last_issue"] + 1),
        "stalls": stalls,
        "overflows": result["overflows"],
    }
