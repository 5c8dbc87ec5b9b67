#!/usr/bin/env python3
# =============================================================================
# dump_case.py : prints intermediate model values of a case
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import pqe_model as model


def main():
    builders = {name: builder for name, builder, _ in gen_vectors.CASES}
    parser = argparse.ArgumentParser(description="Print model values of a testbench case.")
    parser.add_argument("case", choices=sorted(builders))
    parser.add_argument("--frame", type=int, default=0)
    parser.add_argument("--region", help="column,row: list that region's windows")
    parser.add_argument("--scale", type=int, help="only windows of this scale")
    parser.add_argument("--upscaled", help="x,y: print U and the source around it")
    args = parser.parse_args()

    settings, frames = builders[args.case]()
    src, rec = frames[args.frame]
    result = model.run_frame(settings, src, rec, frame_number=args.frame)
    if result.refused:
        print("ARM refused by rule '%s'" % result.refused)
        return 0

    if args.upscaled:
        x, y = (int(value) for value in args.upscaled.split(","))
        for row in range(max(0, y - 2), min(settings.Hs, y + 3)):
            columns = range(max(0, x - 2), min(settings.Ws, x + 3))
            print("y=%-5d U %s   S %s" % (row,
                                          " ".join("%3d" % result.U[row][c] for c in columns),
                                          " ".join("%3d" % src[row][c] for c in columns)))
        return 0

    if args.region:
        place = tuple(int(value) for value in args.region.split(","))
        print("scale    bx    by     Sx     Sy      Sxy      Sss   term         L")
        for window in result.windows:
            if window.region != place or (args.scale is not None and window.scale != args.scale):
                continue
            print("%5d %5d %5d %6d %6d %8d %8d %6d %9d" % (
                window.scale, window.bx, window.by, window.Sx, window.Sy,
                window.Sxy, window.Sss, window.term, window.L))
        return 0

    print("column row  J  S[0..4], nx, ny                                        DS      DU   MSSSIM   DETAIL")
    for place in model.region_order(settings.Ws, settings.Hs):
        region = result.regions[place]
        print("%6d %3d %2d  %-50s %7d %7d %8d %8d" % (
            region.column, region.row, region.J,
            "%s %s %s" % (region.S[:region.J + 1], region.nx[:region.J + 1],
                          region.ny[:region.J + 1]),
            region.DS, region.DU, region.MSSSIM, region.DETAIL))
    print("frame MSSSIM %d DETAIL %d" % (result.FRAME_MSSSIM, result.FRAME_DETAIL))
    return 0


if __name__ == "__main__":
    sys.exit(main())
