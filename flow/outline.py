#!/usr/bin/env python3
import argparse

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def boxes(core_width, core_height, margin, margin_x=None):
    """Return (die, core) as (x0, y0, x1, y1), with the core on the site and row grid."""
    x0 = snap((margin if margin_x is None else margin_x) + SITE_WIDTH / 2, SITE_WIDTH)
    y0 = snap(margin + ROW_HEIGHT / 2, ROW_HEIGHT)
    core = (x0, y0, round(x0 + snap(core_width, SITE_WIDTH), 3), round(y0 + snap(core_height, ROW_HEIGHT), 3))
    die = (0.0, 0.0, round(core[2] + x0, 3), round(core[3] + y0, 3))
    return die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("which", choices=["die", "core"])
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("margin", type=float, help="die edge to core edge, at least, in um")
    parser.add_argument("margin_x", type=float, nargs="?", help="the same at the west and east edges")
    args = parser.parse_args()
    die, core = boxes(args.width, args.height, args.margin, args.margin_x)
    print(" ".join(f"{value:g}" for value in (die if args.which == "die" else core)))


if __name__ == "__main__":
    main()
