#!/usr/bin/env python3
# =============================================================================
# ipe_stream.py : cycle model of the sample and record ports
# =============================================================================

import argparse
import sys

import ipe_model

# =============================================================================
# Constants
# =============================================================================

EVENT_INTERVAL = 4096
RECORD_LATENCY = 4096
RECORD_WORDS   = 4
SNAPSHOT_LAST  = 3
MIN_RESET      = 2

COUNTER_BITS = {"events": 32, "dropped": 16, "framing": 16, "stray": 16}


class StreamError(ValueError):
    """The stimulus breaks a rule of the ports."""


# =============================================================================
# Results
# =============================================================================

class EventOutcome:
    """One completed event: accepted with its record, or dropped."""

    def __init__(self, cycle0, first_cycle, accepted):
        self.cycle0 = cycle0
        self.first_cycle = first_cycle
        self.accepted = accepted
        self.event_number = None
        self.threshold = None
        self.threshold_choices = ()
        self.records = {}
        self.model = None
        self.words_sent = 0

    @property
    def record(self):
        return self.records.get(self.threshold)

    @property
    def record_cycle(self):
        return self.cycle0 + RECORD_LATENCY


class StreamResult:
    def __init__(self):
        self.events = []
        self.outputs = []
        self.counter_log = [(None, dict.fromkeys(COUNTER_BITS, 0))]

    def accepted(self):
        return [e for e in self.events if e.accepted]

    def dropped(self):
        return [e for e in self.events if not e.accepted]

    def counters(self):
        return dict(self.counter_log[-1][1])

    def counters_at(self, cycle):
        """Core counters at the end of a cycle."""
        values = self.counter_log[0][1]
        for when, snapshot in self.counter_log[1:]:
            if when > cycle:
                break
            values = snapshot
        return dict(values)

    def output_map(self):
        return {cycle: (first, data) for cycle, first, data in self.outputs}


# =============================================================================
# Stream model
# =============================================================================

class _Thresholds:
    """Threshold words captured by the core, and the loaded flag."""

    def __init__(self, captures, resets):
        self.captures = sorted(captures)
        self.resets = resets

    def _last_reset_end(self, cycle):
        end = None
        for low, high in self.resets:
            if low <= cycle:
                end = high
        return end

    def _in_reset(self, cycle):
        return any(low <= cycle < high for low, high in self.resets)

    def _valid_captures(self, cycle0):
        start = self._last_reset_end(cycle0)
        for when, word in self.captures:
            if start is not None and when < start:
                continue
            if self._in_reset(when):
                continue
            yield when, word

    def for_event(self, cycle0):
        """Word used by the event and every word the order leaves free."""
        chosen = ipe_model.DEFAULT_THRESHOLD
        late = []
        for when, word in self._valid_captures(cycle0):
            if when < cycle0:
                chosen = word
            elif when <= cycle0 + SNAPSHOT_LAST:
                late.append(word)
        choices = [chosen]
        for word in late:
            if word not in choices:
                choices.append(word)
        return chosen, tuple(choices)


def run_stream(words, thresholds=(), resets=(),
               positions=ipe_model.WINDOW_POSITIONS, saturation=False):
    """Model the core ports over a stimulus.

    words: (cycle, smp_valid, smp_start, smp_data) in any order
    thresholds: (cycle, word) for each threshold word the core captured
    resets: (low, high) with rst_n low from cycle low to cycle high - 1
    """
    resets = sorted(resets)
    for low, high in resets:
        if high - low < MIN_RESET:
            raise StreamError("rst_n must stay low for two cycles")
    threshold_model = _Thresholds(thresholds, resets)
    stimulus = sorted(words, key=lambda item: item[0])
    for earlier, later in zip(stimulus, stimulus[1:]):
        if earlier[0] == later[0]:
            raise StreamError("two words in cycle %d" % later[0])

    result = StreamResult()
    counters = dict.fromkeys(COUNTER_BITS, 0)
    open_words = None
    open_first = None
    last_accepted = None
    pending_resets = list(resets)

    def log_counters(cycle):
        for name, bits in COUNTER_BITS.items():
            counters[name] &= (1 << bits) - 1
        result.counter_log.append((cycle, dict(counters)))

    def apply_reset(cycle):
        nonlocal open_words, open_first, last_accepted
        open_words = None
        open_first = None
        last_accepted = None
        for name in counters:
            counters[name] = 0
        log_counters(cycle)

    for cycle, valid, start, data in stimulus:
        while pending_resets and pending_resets[0][0] <= cycle:
            apply_reset(pending_resets.pop(0)[0])
        if any(low <= cycle < high for low, high in resets):
            continue
        if not valid:
            continue

        # framing
        if start:
            if open_words is not None:
                counters["framing"] += 1
                log_counters(cycle)
            open_words = [data]
            open_first = cycle
        elif open_words is None:
            counters["stray"] += 1
            log_counters(cycle)
            continue
        else:
            open_words.append(data)
        if len(open_words) < ipe_model.EVENT_WORDS:
            continue

        # acceptance
        event_words = open_words
        outcome = EventOutcome(cycle, open_first, False)
        open_words = None
        open_first = None
        result.events.append(outcome)
        if last_accepted is not None and cycle - last_accepted < EVENT_INTERVAL:
            counters["dropped"] += 1
            log_counters(cycle)
            continue
        outcome.accepted = True
        outcome.event_number = counters["events"] & 0xFFFF
        counters["events"] += 1
        log_counters(cycle)
        last_accepted = cycle

        # processing
        outcome.threshold, outcome.threshold_choices = \
            threshold_model.for_event(cycle)
        samples = ipe_model.unpack_words(event_words)
        for word in outcome.threshold_choices:
            event = ipe_model.run_event(samples, word, positions, saturation,
                                        outcome.event_number)
            outcome.records[word] = event.record
            if word == outcome.threshold:
                outcome.model = event

    while pending_resets:
        apply_reset(pending_resets.pop(0)[0])

    # record words, cut by any later reset
    for outcome in result.accepted():
        stop = None
        for low, _ in resets:
            if low > outcome.cycle0:
                stop = low
                break
        for k in range(RECORD_WORDS):
            when = outcome.record_cycle + k
            if stop is not None and when >= stop:
                break
            result.outputs.append((when, k == 0, outcome.record[k]))
            outcome.words_sent += 1
    result.outputs.sort()
    return result


# =============================================================================
# Stimulus helpers
# =============================================================================

def event_stimulus(words, first_cycle, gaps=None):
    """Words of one event from first_cycle, with optional idle cycles.

    gaps maps a word index to the idle cycles put before that word.
    """
    items = []
    cycle = first_cycle
    for index, data in enumerate(words):
        if gaps:
            cycle += gaps.get(index, 0)
        items.append((cycle, 1, int(index == 0), data))
        cycle += 1
    return items


# =============================================================================
# Command line
# =============================================================================

def read_stimulus(path):
    """Read lines 'w CYCLE VALID START DATA', 't CYCLE WORD', 'r LOW HIGH'."""
    words, thresholds, resets = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            if kind == "w" and len(values) == 4:
                words.append((int(values[0]), int(values[1]),
                              int(values[2]), int(values[3], 16)))
            elif kind == "t" and len(values) == 2:
                thresholds.append((int(values[0]), int(values[1], 16)))
            elif kind == "r" and len(values) == 2:
                resets.append((int(values[0]), int(values[1])))
            else:
                raise StreamError("%s:%d: cannot read line" % (path, number))
    return words, thresholds, resets


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Model the sample and record ports over a stimulus file "
                    "and print each record word with its cycle.")
    parser.add_argument("stimulus")
    parser.add_argument("--positions", type=int,
                        default=ipe_model.WINDOW_POSITIONS)
    parser.add_argument("--saturation", action="store_true")
    options = parser.parse_args(argv)

    words, thresholds, resets = read_stimulus(options.stimulus)
    result = run_stream(words, thresholds, resets, options.positions,
                        options.saturation)
    for event in result.events:
        state = "accepted %d" % event.event_number if event.accepted \
            else "dropped"
        print("# event cycle0 %d %s" % (event.cycle0, state))
    for cycle, first, data in result.outputs:
        print("%d %d %016x" % (cycle, int(first), data))
    print("# counters %s" % " ".join("%s=%d" % item
                                     for item in result.counters().items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
