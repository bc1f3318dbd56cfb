#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

# STATE TABLE, as the decoder's functions give it
STATES = 24
REPEATS = (4, 9, 14, 17)
PAIRS_A = (1, 3, 4, 6, 8, 9, 11, 13, 14, 16, 17, 19, 21)
RANGE = 126


def predecessor(s):
    return {0: 9, 10: 19, 20: 21, 22: 23}.get(s, s - 1)


def branch(s):
    if s >= 22:
        return "video"
    if s in REPEATS:
        return "bm_r"
    if s in PAIRS_A:
        return "bm_a"
    return "bm_b"


# WINDOW LEMMA
# Two metrics no more than RANGE above a common base compare under the modulo-256 order of the
# RTL as their offsets do as integers. Every comparison of the step below is of such metrics.
def window_problem():
    return "\n".join([
        "(set-logic QF_BV)",
        "(declare-const base (_ BitVec 8))",
        "(declare-const a (_ BitVec 8))",
        "(declare-const b (_ BitVec 8))",
        "(define-fun below ((x (_ BitVec 8)) (y (_ BitVec 8))) Bool (= ((_ extract 7 7) (bvsub x y)) #b1))",
        "(assert (bvule (bvsub a base) (_ bv%d 8)))" % RANGE,
        "(assert (bvule (bvsub b base) (_ bv%d 8)))" % RANGE,
        "(assert (not (= (below a b) (bvult (bvsub a base) (bvsub b base)))))",
        "(check-sat)",
    ]) + "\n"


# STEP LEMMA
# One add-compare-select and best-state search of a trellis on metric offsets above the stored
# best metric, with the RTL's pairs, quads and six-way search, with and without the quad bar.
class Step:
    def __init__(self, forced_edit):
        self.lines = ["(set-logic QF_LIA)", "(declare-const lockout Bool)"]
        self.forced_edit = forced_edit
        self.count = 0

    def let(self, sort, expression):
        self.count += 1
        name = "v%d" % self.count
        self.lines.append("(define-fun %s () %s %s)" % (name, sort, expression))
        return name

    def bounded(self, name, high):
        self.lines.append("(declare-const %s Int)" % name)
        self.lines.append("(assert (and (<= 0 %s) (<= %s %d)))" % (name, name, high))

    def metrics(self):
        for name in ("penalty", "bm_a", "bm_b", "bm_r", "video"):
            self.bounded(name, 63)
        for s in range(STATES):
            self.bounded("old%d" % s, RANGE)
        new = []
        for s in range(STATES):
            old = "old%d" % predecessor(s)
            edit = "(< penalty %s)" % old
            if self.forced_edit and s in (20, 21):
                edit = "(or %s lockout)" % edit
            new.append(self.let("Int", "(+ (ite %s penalty %s) %s)" % (edit, old, branch(s))))
        return new

    def search(self, new, quad_bar):
        pairs = []
        for i in range(12):
            odd = "(< %s %s)" % (new[2 * i + 1], new[2 * i])
            pairs.append((self.let("Int", "(ite %s %s %s)" % (odd, new[2 * i + 1], new[2 * i])),
                          self.let("Int", "(ite %s %d %d)" % (odd, 2 * i + 1, 2 * i))))
        quads = []
        for i in range(6):
            upper = "(< %s %s)" % (pairs[2 * i + 1][0], pairs[2 * i][0])
            if quad_bar and i == 5:
                upper = "(or %s lockout)" % upper
            quads.append((self.let("Int", "(ite %s %s %s)" % (upper, pairs[2 * i + 1][0], pairs[2 * i][0])),
                          self.let("Int", "(ite %s %s %s)" % (upper, pairs[2 * i + 1][1], pairs[2 * i][1]))))
        wins = []
        for i in range(6):
            terms = ["(< %s %s)" % (quads[i][0], quads[j][0]) for j in range(i)]
            terms += ["(not (< %s %s))" % (quads[j][0], quads[i][0]) for j in range(i + 1, 6)]
            wins.append(self.let("Bool", "(and true %s)" % " ".join(terms)))
        # The RTL ORs the winners' metrics and indices, which selects the winner when it is one
        one_hot = "(and (or %s) %s)" % (" ".join(wins), " ".join(
            "(not (and %s %s))" % (wins[i], wins[j]) for i in range(6) for j in range(i + 1, 6)))
        metric = self.let("Int", "(+ %s)" % " ".join("(ite %s %s 0)" % (wins[i], quads[i][0]) for i in range(6)))
        index = self.let("Int", "(+ %s)" % " ".join("(ite %s %s 0)" % (wins[i], quads[i][1]) for i in range(6)))
        return metric, index, one_hot

    def problem(self):
        new = self.metrics()
        metric, index, one_hot = self.search(new, quad_bar=True)
        metric_free, index_free, one_hot_free = self.search(new, quad_bar=False)
        # The tie rule compares the same preferred metric with the found metric in both, so equal
        # found metrics and indices give equal best states. The new metrics must stay within range
        # of the new best metric for the next step.
        claims = [one_hot, one_hot_free, "(= %s %s)" % (metric, metric_free), "(= %s %s)" % (index, index_free)]
        claims += ["(and (<= %s %s) (<= %s %d))" % (metric, m, m, RANGE) for m in new]
        self.lines.append("(assert (not (and %s)))" % " ".join(claims))
        self.lines.append("(check-sat)")
        return "\n".join(self.lines) + "\n"


def solve(solver, name, text, keep):
    """The solver's first line: unsat when the problem has no counterexample."""
    path = os.path.join(keep, name + ".smt2") if keep else tempfile.mkstemp(suffix=".smt2")[1]
    with open(path, "w") as out:
        out.write(text)
    try:
        run = subprocess.run([solver, "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=300)
        return run.stdout.split("\n", 1)[0].strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        return "no answer (%s)" % error
    finally:
        if not keep:
            os.remove(path)


def main():
    parser = argparse.ArgumentParser(description="Proves that the quad bar of the 2:2 lockout changes no best state "
                                                 "or best metric of a decoder step, and that the step keeps the metric "
                                                 "range, from every state within the range")
    parser.add_argument("--without-forced-edit", action="store_true",
                        help="leave out the forced edit branch of states 20 and 21 as well, where the proof must fail")
    parser.add_argument("--keep", help="folder for the SMT-LIB problems")
    args = parser.parse_args()
    if args.keep:
        os.makedirs(args.keep, exist_ok=True)

    status = 0
    for name, text in (("window", window_problem()), ("step", Step(not args.without_forced_edit).problem())):
        answer = solve("z3", name, text, args.keep)
        if answer == "unsat":
            print("PASS quad bar proof, %s lemma: no counterexample" % name)
        else:
            print("FAIL quad bar proof, %s lemma: %s" % (name, "counterexample" if answer == "sat" else answer))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
