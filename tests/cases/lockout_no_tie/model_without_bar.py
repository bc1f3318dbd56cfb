#!/usr/bin/env python3
import argparse
import os
import sys

BARS = {"tie": "tie bar", "tie-first": "tie bar at the first locked step", "quad": "quad bar"}


def search(model, bar):
    """The best-state search with one bar of the 2:2 lockout left out."""
    def variant(self, new, previous, lockout):
        first = lockout and self.locked_steps == 0
        quad_bar = lockout and bar != "quad"
        tie_bar = lockout and not (bar == "tie" or (bar == "tie-first" and first))
        candidates = [s for s in range(model.STATES) if not (quad_bar and s in (20, 21))]
        model.check_range([new[s] for s in candidates])
        best = candidates[0]
        for s in candidates[1:]:
            if model.below(new[s], new[best]):
                best = s
        preferred = model.successor(previous)
        if not (tie_bar and preferred in (20, 21)) and new[preferred] == new[best]:
            best = preferred
        return best
    return variant


def outputs(generator, name):
    """Commands with their masks and lines, and the expected ring answers, of one case."""
    case = getattr(generator, "case_" + name)()
    answers = [(op[1], op[2], op[3]) for op in case.ops if op[0] >> 24 == generator.OP_RING]
    commands = [(f["epoch"], f["command"], f["mask"], tuple(case.hashes[f["hash"]:f["hash"] + 2 * f["height"]]))
                for f in case.frames]
    return commands, answers


def first_change(full, other):
    for kind, a, b in (("command", full[0], other[0]), ("ring answer", full[1], other[1])):
        for i, (x, y) in enumerate(zip(a, b)):
            if x != y:
                if kind == "command":
                    return "command %d of the case (epoch %d): %04x, without the bar %04x" % (i, x[0], x[1], y[1])
                return "ring answer %d: %08x, without the bar %08x" % (i, x[1], y[1])
        if len(a) != len(b):
            return "%d %ss, without the bar %d" % (len(a), kind, len(b))
    return None


def main():
    parser = argparse.ArgumentParser(description="Runs a case on the respin model with a bar of the 2:2 lockout "
                                                 "left out and reports the first output that changes")
    parser.add_argument("--model", required=True, help="the respin copy's model folder")
    parser.add_argument("--case", default="lockout")
    parser.add_argument("--expose", nargs="*", default=["tie", "tie-first"], choices=BARS,
                        help="bars whose absence the case must show")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    import ivtc_model as model
    import gen_cases as generator

    full = outputs(generator, args.case)
    respin_search = model.Decoder.search
    respin_barred = model.Decoder.barred
    missed = []
    for bar in BARS:
        # The model's own no-2:2 assertion would stop a variant that decides a 2:2 state
        model.Decoder.search = search(model, bar)
        model.Decoder.barred = lambda self, field: False
        try:
            change = first_change(full, outputs(generator, args.case))
        finally:
            model.Decoder.search = respin_search
            model.Decoder.barred = respin_barred
        print("%s left out: %s" % (BARS[bar], change or "same outputs"))
        if bar in args.expose and change is None:
            missed.append(bar)
    if missed:
        print("FAIL the %s case does not show the %s" % (args.case, ", ".join(BARS[bar] for bar in missed)))
        return 1
    print("PASS the %s case shows the %s" % (args.case, ", ".join(BARS[bar] for bar in args.expose)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
