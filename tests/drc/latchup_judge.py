# ==============================================================================
# latchup_judge.py : verdict of a run of the latch-up deck
# ==============================================================================
# Reads the run's marker database and its printed output. The run passes
# only if it ended (the deck's closing line), the database holds both rules
# and no marker. Usage: latchup_judge.py REPORT.lyrdb RUN_OUTPUT

import sys
import xml.etree.ElementTree as ElementTree

RULES = ("LU.c", "LU.c1")


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: latchup_judge.py REPORT.lyrdb RUN_OUTPUT")
    try:
        output = open(argv[2]).read()
    except OSError as error:
        sys.exit("LATCHUP FAIL: no run output (%s)" % error)
    if "KLayout DRC run for maximum ruleSet completed" not in output:
        sys.exit("LATCHUP FAIL: the run did not end (no closing line in %s)" % argv[2])
    try:
        root = ElementTree.parse(argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit("LATCHUP FAIL: no readable marker database (%s)" % error)
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit("LATCHUP FAIL: the marker database lacks its categories or items")
    names = [category.findtext("name") for category in categories]
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        sys.exit("LATCHUP FAIL: the marker database lacks %s" % ", ".join(missing))
    counts = {rule: 0 for rule in RULES}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            sys.exit("LATCHUP FAIL: a marker of an unexpected rule '%s'" % category)
        counts[category] += 1
    figures = ", ".join("%s %d" % (rule, counts[rule]) for rule in RULES)
    if sum(counts.values()) > 0:
        print("LATCHUP FAIL: %d markers (%s)" % (sum(counts.values()), figures))
        return 1
    print("LATCHUP PASS: 0 markers (%s)" % figures)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
