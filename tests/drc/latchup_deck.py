# ==============================================================================
# latchup_deck.py : the kit's latch-up rules LU.c and LU.c1 as a deck alone
# ==============================================================================
# Writes, outside the repository, a run-time deck that holds the kit's
# maximal deck with its set-up, the layer derivations that LU.c and LU.c1
# need (found by name, transitively) and those two rules, and nothing else.
# The rules are the kit's text, unchanged. The deck adds a log line after
# each derivation, and takes KLayout's tiled flat mode when the run gives
# -rd tile_um and -rd border_um. Usage: latchup_deck.py KIT_DECK OUT_DECK

import re
import sys

RULES = ("LU.c", "LU.c1")


def fail(text):
    sys.exit("latchup_deck: FAIL, " + text)


def main(argv):
    if len(argv) != 3:
        fail("usage: latchup_deck.py KIT_DECK OUT_DECK")
    lines = open(argv[1]).read().split("\n")

    # Sections of the kit's deck: set-up, derivations, rules, footer.
    starts = [i for i, line in enumerate(lines) if line.strip() == "$start_time = Time.now"]
    if len(starts) != 1:
        fail("the deck's derivations do not start where expected")
    first_derivation = starts[0] + 1
    first_rule = next((i for i in range(first_derivation, len(lines))
                       if lines[i].startswith("-> ")), None)
    if first_rule is None:
        fail("no rule block after the derivations")
    footers = [i for i, line in enumerate(lines) if line.startswith('puts("Number of DRC errors')]
    if len(footers) != 1:
        fail("the deck's footer was not found")

    # Derivations: one assignment a line.
    definitions = {}
    for i in range(first_derivation, first_rule):
        line = lines[i]
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^([A-Za-z_]\w*) = (.*)$", line)
        if not match:
            fail("derivation line %d is not one assignment: %s" % (i + 1, line))
        definitions.setdefault(match.group(1), []).append(i)

    # The latch-up block: from 'if $latchUpRules' to its closing 'end'.
    block = None
    for i in range(first_rule, footers[0]):
        if lines[i].strip() != "if $latchUpRules":
            continue
        end = next((j for j in range(i + 1, footers[0]) if lines[j] == "end"), None)
        if end is None:
            fail("the latch-up block at line %d has no end" % (i + 1))
        text = "\n".join(lines[i:end + 1])
        if all('output("%s"' % rule in text for rule in RULES):
            block = (i, end)
    if block is None:
        fail("no block holds both %s" % " and ".join(RULES))
    # The block's rules, each a lambda that ends in its output; only LU.c
    # and LU.c1 are kept.
    rules = {}
    start = None
    for i in range(block[0] + 1, block[1]):
        if lines[i].lstrip().startswith("-> "):
            start = i
        match = re.match(r'^\s*end\.\(\)\.output\("([^"]+)"', lines[i])
        if match:
            if start is None:
                fail("rule %s at line %d has no start" % (match.group(1), i + 1))
            rules[match.group(1)] = lines[start:i + 1]
            start = None
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        fail("the latch-up block lacks %s" % missing)
    block_lines = [lines[block[0]]] + [line for rule in RULES for line in rules[rule]] + ["end"]
    block_text = "\n".join(block_lines)
    outputs = re.findall(r'output\("([^"]+)"', block_text)
    if sorted(outputs) != sorted(RULES):
        fail("the deck's latch-up rules are %s, not %s" % (outputs, RULES))

    # Names that the block needs, and those that they need in turn.
    needed = set()
    pending = set(re.findall(r"\b[A-Za-z_]\w*\b", block_text)) & set(definitions)
    while pending:
        name = pending.pop()
        needed.add(name)
        for i in definitions[name]:
            right = lines[i].split(" = ", 1)[1]
            pending |= (set(re.findall(r"\b[A-Za-z_]\w*\b", right)) & set(definitions)) - needed
    if not needed:
        fail("the latch-up block uses no derived layer")
    kept = sorted(i for name in needed for i in definitions[name])

    out = lines[:first_derivation]
    out += [
        "# Tiled flat mode on the run's threads (latchup_deck.py)",
        "if $tile_um",
        "  flat",
        "  tiles($tile_um.to_f)",
        "  tile_borders($border_um.to_f)",
        "  threads($threads.to_i)",
        '  logger.info("tiles of #{$tile_um} um with borders of #{$border_um} um on #{$threads} threads")',
        "end",
    ]
    out.append("# Derivations that %s need (latchup_deck.py)" % " and ".join(RULES))
    for i in kept:
        out.append(lines[i])
        name = lines[i].split(" = ", 1)[0]
        out.append('logger.info("derived %s")' % name)
    out.append("")
    out.append('logger.info("rules %s")' % " and ".join(RULES))
    out += block_lines
    out.append("")
    out += lines[footers[0]:]
    with open(argv[2], "w") as handle:
        handle.write("\n".join(out))
    print("latchup_deck: %d of %d derivations kept for %s"
          % (len(kept), sum(len(v) for v in definitions.values()), ", ".join(RULES)))


if __name__ == "__main__":
    main(sys.argv)
