#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A speed grade's design description")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grade", required=True, help="grade name, such as 100")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = f"constraints/grade_{args.grade}.sdc"
    periods = re.findall(r"^set grade_period\s+([0-9.]+)\s*$", open(source).read(), re.M)
    if len(periods) != 1:
        sys.exit(f"grade-design: FAIL {source}: {len(periods)} lines set grade_period")
    period = float(periods[0])
    design = json.load(open(args.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade-design: FAIL {args.design}: {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    base_sdc = "constraints/ivtc_func.sdc"
    if design["flow"]["sdc"] != [base_sdc]:
        sys.exit(f"grade-design: FAIL {args.design}: flow constraints {design['flow']['sdc']}, not [{base_sdc}]")
    design["flow"]["sdc"] = [f"constraints/ivtc_{args.grade}_func.sdc"]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade-design: {args.out}: core_clk at {period} ns, constraints {design['flow']['sdc'][0]}")


if __name__ == "__main__":
    main()
