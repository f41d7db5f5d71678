# ============================================================================
# path_summary.py : levels and delay split of the worst paths
# ============================================================================

import json
import sys


def summarize(check):
    points = check["source_path"]
    cell = 0.0
    wire = 0.0
    levels = 0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after.get("instance") and after["instance"] == before.get("instance"):
            cell += step
            levels += 1
        else:
            wire += step
    start, end = points[0], points[-1]
    distance = abs(end["x"] - start["x"]) + abs(end["y"] - start["y"])
    return {
        "slack": check["slack"] * 1e12,
        "levels": levels,
        "cell": cell * 1e12,
        "wire": wire * 1e12,
        "distance": distance * 1e6,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


def main(path):
    with open(path) as report:
        text = report.read()
    checks = json.loads(text[text.index("{"):])["checks"]
    print(f"{'slack':>8} {'levels':>6} {'cell':>7} {'wire':>7} {'span':>7}  path")
    for check in checks:
        row = summarize(check)
        print(f"{row['slack']:8.1f} {row['levels']:6d} {row['cell']:7.1f} {row['wire']:7.1f}"
              f" {row['distance']:7.1f}  {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main(sys.argv[1])
