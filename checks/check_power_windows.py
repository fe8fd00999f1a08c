"""Idle and BIST windows from sign-off's power reports.

check_power_windows.py IDLE_NEW IDLE_OLD BIST_NEW BIST_OLD
    Release 1.4 against release 1.3. Each argument is the report.json of a sign-off power run. The design's own
    power (total less pads) of the new idle window must be at most half of the old one's, and that of the new BIST
    window no higher than the old one's.
check_power_windows.py --idle-max MW IDLE BIST
    A release with a goal of its own: the idle window's design power must be at most MW, and the BIST window's is
    recorded.
"""
import json
import sys


def design_power(path):
    try:
        report = json.load(open(path))
        figures = report["figures"]
        return figures["power_mw"] - figures["pad_power_mw"], figures["power_mw"], figures["pad_power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit("check_power_windows: FAIL cannot read the power figures of %s (%s)" % (path, error))


def main(idle_new, idle_old, bist_new, bist_old):
    failures = []
    rows = [("idle", idle_new, idle_old, 0.5), ("BIST", bist_new, bist_old, 1.0)]
    for window, new_path, old_path, ratio in rows:
        new, new_total, new_pads = design_power(new_path)
        old, old_total, old_pads = design_power(old_path)
        print("check_power_windows: %s window, design power %.3f mW (total %.3f, pads %.3f) against %.3f mW"
              " (total %.3f, pads %.3f), %.1f%%, at most %.0f%%"
              % (window, new, new_total, new_pads, old, old_total, old_pads, 100 * new / old, 100 * ratio))
        if new > ratio * old:
            failures.append("%s window %.3f mW is over %.0f%% of %.3f mW" % (window, new, 100 * ratio, old))
    for failure in failures:
        print("check_power_windows: FAIL %s" % failure)
    if failures:
        sys.exit(1)
    print("check_power_windows: PASS")


def main_limit(limit, idle, bist):
    failures = []
    for window, path in (("idle", idle), ("BIST", bist)):
        power, total, pads = design_power(path)
        print("check_power_windows: %s window, design power %.3f mW (total %.3f, pads %.3f)%s"
              % (window, power, total, pads, ", at most %.1f mW" % limit if window == "idle" else ""))
        if window == "idle" and power > limit:
            failures.append("idle window %.3f mW is over %.1f mW" % (power, limit))
    for failure in failures:
        print("check_power_windows: FAIL %s" % failure)
    if failures:
        sys.exit(1)
    print("check_power_windows: PASS")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--idle-max":
        main_limit(float(sys.argv[2]), *sys.argv[3:])
    elif len(sys.argv) == 5:
        main(*sys.argv[1:])
    else:
        raise SystemExit(__doc__)
