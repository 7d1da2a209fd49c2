# Global-route to extracted slack correlation

import sys

LIMIT_PS = 25.0
SHARE = 90.0
ENDPOINTS = 1000


# Read endpoint, global-route slack, extracted slack and difference
def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"correlation: {path}:{number}: cannot read '{line.strip()}'")
            endpoint, estimated, extracted, difference = fields
            rows.append((endpoint, float(estimated), float(extracted), float(difference)))
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: correlation.py build/LEVEL/reports/correlation_endpoints.tsv")
    path = sys.argv[1]
    print(f"correlation: reading {path}")
    rows = read_rows(path)
    if len(rows) < ENDPOINTS:
        print(f"correlation: FAIL only {len(rows)} endpoints compared, {ENDPOINTS} needed")
        return 1

    # Judge the worst endpoints by extracted slack
    rows.sort(key=lambda row: row[2])
    worst = rows[:ENDPOINTS]
    within = sum(1 for row in worst if abs(row[3]) <= LIMIT_PS)
    share = 100.0 * within / len(worst)
    mean = sum(row[3] for row in worst) / len(worst)
    spread = max(abs(row[3]) for row in worst)
    print(f"correlation: {within} of {len(worst)} worst setup endpoints within {LIMIT_PS:.0f} ps "
          f"({share:.1f}%, {SHARE:.0f}% needed), mean global route minus extracted {mean:.1f} ps, "
          f"largest difference {spread:.1f} ps")
    if share < SHARE:
        print("correlation: FAIL")
        return 1
    print("correlation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
