#!/usr/bin/env python3
"""Tap values whose phase a lost bit of the CORDIC's y shift amount changes."""

import argparse

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def phase(value_i, value_q, shift_mask=15):
    """12-bit phase by the specification's 14 steps, with the y shift amount masked."""
    x, y, z = value_i, value_q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(14):
        y_shift = step & shift_mask
        if y >= 0:
            x, y, z = x + (y >> y_shift), y - (x >> step), (z + ATAN[step]) & 0xFFFF
        else:
            x, y, z = x - (y >> y_shift), y + (x >> step), (z - ATAN[step]) & 0xFFFF
    return ((z + 8) & 0xFFFF) >> 4


def main():
    parser = argparse.ArgumentParser(description="List taps (I, Q) whose phase moves when bit BIT of the y "
                                                 "shift amount is lost, largest moves first.")
    parser.add_argument("--bit", type=int, default=3, help="bit of the shift amount stuck at 0")
    parser.add_argument("--limit", type=int, default=495,
                        help="largest |I| and |Q|; 495 keeps every chip of a segment of length 1 in range")
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()

    # Compare every tap in range with the faulty step
    mask = 15 & ~(1 << args.bit)
    found = []
    taps = 0
    for value_i in range(-args.limit, args.limit + 1):
        for value_q in range(-args.limit, args.limit + 1):
            taps += 1
            right = phase(value_i, value_q)
            wrong = phase(value_i, value_q, mask)
            move = (wrong - right + 2048) % 4096 - 2048
            if move:
                found.append((-abs(move), abs(value_i) + abs(value_q), value_i, value_q, right, move))
    print(f"{len(found)} of {taps} taps change phase")

    # Print the largest moves, smallest taps first, each with the nearest tap of its phase that keeps it
    found.sort()
    for _, _, value_i, value_q, right, move in found[:args.count]:
        steady = []
        for step_i in range(-8, 9):
            for step_q in range(-8, 9):
                near_i = value_i + step_i
                near_q = value_q + step_q
                if phase(near_i, near_q) == right and phase(near_i, near_q, mask) == right:
                    steady.append((abs(step_i) + abs(step_q), near_i, near_q))
        text = f"I {value_i:5d}  Q {value_q:5d}  phase {right:4d}  moved by {move:+d}"
        if steady:
            _, near_i, near_q = min(steady)
            text += f"  kept at I {near_i} Q {near_q}"
        print(text)


if __name__ == "__main__":
    main()
