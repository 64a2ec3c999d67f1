#!/usr/bin/env python3
# Reference model checks

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

from wfbp_model import (Block, LaneView, Registers, ViewGeometry, accumulate, cordic, encode_registers,
                        pair_address, pair_bank, walk_pairs, TAG_END_OF_VIEW, TAG_START_OF_PASS, TAG_START_OF_VIEW)

CORDIC_TOLERANCE = 12
ROW_OUTSIDE = -32768


def hand_pass(rows, samples, views=1):
    """A pass at angle 0 with the block's first voxel on the axis and detector centre 13.5."""
    writes = encode_registers(
        views=views, angle_start=0, angle_step=0, ratio=4096, depth=0, origin_x=0, origin_y=0,
        centre=13 * 4096 + 2048, groups=4, row_step=0, rows=rows)
    beats = []
    for view in range(views):
        keys = [(g, k, p) for k in range(4) for p in range(4) for g in range(4)]
        for index, (g, k, p) in enumerate(keys):
            tag = g | (p << 9) | (k << 11)
            if index == 0:
                tag |= TAG_START_OF_VIEW | (TAG_START_OF_PASS if view == 0 else 0)
            if index == len(keys) - 1:
                tag |= TAG_END_OF_VIEW
            data = [samples.get((k, 2 * p + j, 8 * g + i), 0) for j in range(2) for i in range(8)]
            beats.append((tag, data))
    return writes, beats


# samples of half-turn 0 (rows 3, 4) and half-turn 2 (rows 0, 1) around channel 13
HAND_SAMPLES = {
    (0, 3, 13): -1000, (0, 3, 14): -2000, (0, 4, 13): 3000, (0, 4, 14): -5001,
    (2, 0, 13): -7, (2, 0, 14): -8, (2, 1, 13): -9, (2, 1, 14): -10,
}


def test_cordic_accuracy():
    worst = 0.0
    for angle in range(65536):
        cosine, sine = cordic(angle)
        theta = 2 * math.pi * angle / 65536
        worst = max(worst, abs(cosine - 16384 * math.cos(theta)), abs(sine - 16384 * math.sin(theta)))
    print(f"  largest CORDIC error {worst:.2f} LSB")
    assert worst <= CORDIC_TOLERANCE


def test_walk_orders():
    for xmajor in (True, False):
        pairs = walk_pairs(xmajor)
        voxels = [(2 * m + half, b) for m, b in pairs for half in (0, 1)]
        assert len(voxels) == 1024 and len(set(voxels)) == 1024

        # alternate banks, also at the serpentine turns
        banks = [pair_bank(m, b) for m, b in pairs]
        assert all(banks[i] != banks[i + 1] for i in range(len(banks) - 1))

        # give every pair its own word
        words = {(pair_bank(m, b), pair_address(m, b)) for m, b in pairs}
        assert len(words) == 512


def test_lone_ray():
    # voxel (0, 0) of lane 0: u = 13.5, q = 3.25, so p = floor(-1375.125)
    writes, beats = hand_pass([13312, ROW_OUTSIDE, ROW_OUTSIDE, ROW_OUTSIDE], HAND_SAMPLES)
    block = Block()
    block.run_pass(writes, beats)
    assert int(block.sums[0, 0, 0]) == -1376, int(block.sums[0, 0, 0])


def test_two_rays_round_toward_zero():
    # add half-turn 2 at q = 0.5 (W = 128, p = -9): N = -353408, D = 384
    writes, beats = hand_pass([13312, ROW_OUTSIDE, 2048, ROW_OUTSIDE], HAND_SAMPLES)
    block = Block()
    block.run_pass(writes, beats)
    assert int(block.sums[0, 0, 0]) == -920, int(block.sums[0, 0, 0])


def test_views_add_and_wrap():
    writes, beats = hand_pass([13312, ROW_OUTSIDE, ROW_OUTSIDE, ROW_OUTSIDE], HAND_SAMPLES, views=3)
    block = Block()
    block.run_pass(writes, beats)
    assert int(block.sums[0, 0, 0]) == 3 * -1376

    # wrap past the top of the 32-bit range
    total = accumulate(numpy.array([(1 << 31) - 1000]), numpy.array([1376]), False)
    assert int(total[0]) == 376 - (1 << 31), int(total[0])


def test_first_view_replaces_held_sums():
    writes, beats = hand_pass([13312, ROW_OUTSIDE, ROW_OUTSIDE, ROW_OUTSIDE], HAND_SAMPLES)
    block = Block()
    block.run_pass(writes, beats)

    # both weights at the row ends: no ray, so every sum becomes 0
    writes, beats = hand_pass([0, 7 * 4096, ROW_OUTSIDE, ROW_OUTSIDE], HAND_SAMPLES)
    report = block.run_pass(writes, beats)
    assert report["drained"][0][0] == (-1376) & 0xFFFFFFFF
    assert report["rays"] == 0
    assert not block.sums.any()


def test_output_beat_order():
    block = Block()
    for b in range(32):
        for a in range(32):
            block.sums[3, b, a] = 100 * b + a
    beats = block.output_beats()

    # beat 8 of lane 3 turns into row 1, from the top pair down
    assert beats[3 * 256 + 8] == [130, 131, 128, 129]
    assert beats[3 * 256 + 0] == [0, 1, 2, 3]
    assert len(beats) == 16 * 256


def test_conjugate_rays_follow_geometry():
    # An odd half-turn's ray is the even one of the view half a turn later, computed from that view's own angle.
    for degrees in (0, 30, 45, 100, 200, 300):
        angle = round(degrees * 65536 / 360)
        rows = [3 * 4096, 3 * 4096, 3 * 4096, 3 * 4096]
        base = dict(views=1, angle_step=0, ratio=5000, depth=300, origin_x=-64, origin_y=-64,
                    centre=112 * 4096, groups=28, row_step=0, rows=rows)
        view = ViewGeometry(Registers(encode_registers(angle_start=angle, **base)), 0)
        opposite = ViewGeometry(Registers(encode_registers(angle_start=(angle + 32768) & 0xFFFF, **base)), 0)
        rays = LaneView(view, 5, (-128, -128))
        mirrored = LaneView(opposite, 5, (-128, -128))
        assert numpy.abs(rays.iu[1] - mirrored.iu[0]).max() <= 1, f"channel of half-turn 1 at {degrees} degrees"
        assert numpy.abs(rays.iq[1] - mirrored.iq[0]).max() <= 1, f"row of half-turn 1 at {degrees} degrees"
        assert numpy.abs(rays.iu[0] - rays.iu[1]).max() > 4, f"half-turns 0 and 1 coincide at {degrees} degrees"


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
            print("  pass", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"  FAIL {test.__name__} {error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
