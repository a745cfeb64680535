#!/usr/bin/env python3
# Idle and partial-load power against full load

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402
import power_table  # noqa: E402

NAME = "check_power"
IDLE_LIMIT = 15.0
PARTIAL_LIMIT = 60.0


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power against full load")
    parser.add_argument("figures", help="power.json written by power_run.py")
    args = parser.parse_args()

    def body():
        try:
            with open(common.need_file(args.figures, "power figures")) as handle:
                figures = json.load(handle)
            runs = figures["runs"]
            full, idle, partial = runs["full"], runs["idle"], runs["partial"]
            values = {name: (float(run["std_mw"]), float(run["sram_mw"]))
                      for name, run in (("full", full), ("idle", idle), ("partial", partial))}
        except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
            raise common.CheckError(f"{args.figures} does not hold the three runs' figures ({error})")

        print(f"{NAME}: figures from {args.figures}")
        for level, source in sorted(figures.get("sources", {}).items()):
            print(f"{NAME}: {level} from {source}, {figures.get('wires', {}).get(level, 'wires unknown')}")
        if figures.get("estimate", True):
            print(f"{NAME}: these are estimates: {figures.get('corner', 'typical corner')}")
        for name in ("full", "idle", "partial"):
            std, sram = values[name]
            window = runs[name].get("window_ns", [0, 0])
            print(f"{NAME}: {name:<8} cells {std:8.3f} mW, SRAM {sram:8.3f} mW, "
                  f"window {window[0] / 1000:.2f} to {window[1] / 1000:.2f} us")

        # Breakdown, for reading only
        if "breakdown" in figures:
            try:
                lines = power_table.text(figures)
            except (KeyError, TypeError, ValueError, AttributeError) as error:
                lines = [f"the breakdown in {args.figures} is unreadable ({error})"]
        else:
            lines = ["these figures hold no breakdown by level, unit and kind"]
        for line in lines:
            print(f"{NAME}: {line}".rstrip())

        full_std, full_sram = values["full"]
        if full_std <= 0 or full_std + full_sram <= 0:
            raise common.CheckError("full-load power is not positive")
        idle_share = 100.0 * values["idle"][0] / full_std
        partial_share = 100.0 * sum(values["partial"]) / (full_std + full_sram)
        print(f"{NAME}: figure power_idle {idle_share:.1f}% of full-load cell power, limit {IDLE_LIMIT:.0f}%")
        print(f"{NAME}: figure power_partial {partial_share:.1f}% of full-load cell and SRAM power, "
              f"limit {PARTIAL_LIMIT:.0f}%")
        passed = True
        if idle_share > IDLE_LIMIT:
            print(f"{NAME}: idle cell power is over {IDLE_LIMIT:.0f}% of full load")
            passed = False
        if partial_share > PARTIAL_LIMIT:
            print(f"{NAME}: partial-load power is over {PARTIAL_LIMIT:.0f}% of full load")
            passed = False
        return passed

    common.main_wrapper(NAME, body)


if __name__ == "__main__":
    main()
