#!/usr/bin/env python3
"""Beats, expected events and plans of the top-level bench, made with the reference model."""

import argparse
import copy
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import karnali_model as km  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 tb/gen_vectors.py"


def command(revision):
    return COMMAND if revision == "base" else "%s --revision %s" % (COMMAND, revision)

# plan operations, shared with tb/karnali_tb.sv
OP_HEADER = 0x01
OP_SEND = 0x02
OP_WAIT_SENT = 0x03
OP_DRAIN = 0x04
OP_IDLE = 0x05
OP_SOURCE_MODE = 0x06
OP_SINK_MODE = 0x07
OP_CONFIG = 0x08
OP_FLUSH = 0x09
OP_FLUSH_WAIT = 0x0A
OP_CORE_RESET = 0x0B
OP_APB_RESET = 0x0C
OP_BOTH_RESET = 0x0D
OP_COUNTERS = 0x0E
OP_DATA = 0x0F
OP_ERROR_CHECK = 0x10
OP_REGISTERS = 0x11
OP_FIGURE_CHARDATA = 0x12
OP_FIGURE_NAMES = 0x13
OP_CORE_RESET_FLUSH = 0x14
OP_APB_RESET_FLUSH = 0x15
OP_HOLDS = 0x16
OP_RESET_AFTER_END = 0x17
OP_APB_WRITE = 0x18
OP_LATENCY = 0x19
OP_LATENCY_CHECK = 0x1A
OP_DOCUMENTS = 0x1B
OP_LATENCY_SPAN = 0x1C
OP_END = 0xFF

# registers that plans write
REG_IRQ_ENABLE = 0x014

# reset placement
AT_TRAFFIC = 0
AT_CONFIG = 1
AT_IDLE = 2
AT_FLUSH = 3
AT_LATE_FLUSH = 4

# sink modes
SINK_READY = 0
SINK_RANDOM = 1
SINK_BURSTS = 2
SINK_PATTERN = 3

# pclk period of the bench
PCLK_PS = 10010

# beat control bits
CTRL_LAST = 1 << 0
CTRL_LATENCY = 1 << 1

NO_BEAT = 0xFFFFFFFF


# grammar

class Grammar:
    """Weighted rules read from a .grammar file.

    rule = [weight:] item item ... | [weight:] ...
    An item is a quoted string, a rule name with an optional repeat (? * + {m,n}),
    open(rule) which writes a name and keeps it for close, close, drop (forgets it),
    wrong (a name other than the open one), or ~ word word for a uniform pick of words. The last alternative of a rule must end the recursion:
    it is the one taken once a document has used its budget."""

    TOKEN = re.compile(r"""\s*(?:("(?:[^"\\]|\\.)*"|'(?:[^'\\]|\\.)*')|(\|)|(\d+):|(open\(\w+\))|(~)|"""
                       r"""(\w+)(\?|\*|\+|\{\d+,\d+\})?)""")

    def __init__(self, path):
        self.rules = {}
        self.words = {}
        name = None
        text = {}
        for line in open(path):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = re.match(r"^(\w+)\s*=(.*)$", line)
            if match:
                name = match.group(1)
                text[name] = match.group(2)
            else:
                text[name] += " " + line
        for name, body in text.items():
            if body.strip().startswith("~"):
                words = re.findall(r"\"(?:[^\"\\]|\\.)*\"|'(?:[^'\\]|\\.)*'|\S+", body.strip()[1:])
                self.words[name] = [self.unquote(word) if word[0] in "\"'" else word.encode()
                                    for word in words]
            else:
                self.rules[name] = self.parse(body)

    @staticmethod
    def unquote(literal):
        return bytes(literal[1:-1], "utf-8").decode("unicode_escape").encode("latin-1")

    def parse(self, body):
        alternatives = [[1, []]]
        position = 0
        while position < len(body):
            if not body[position:].strip():
                break
            match = self.TOKEN.match(body, position)
            if not match:
                raise ValueError("grammar: cannot read %r" % body[position:])
            position = match.end()
            literal, bar, weight, opener, _, word, repeat = match.groups()
            if bar:
                alternatives.append([1, []])
            elif weight:
                alternatives[-1][0] = int(weight)
            elif literal:
                alternatives[-1][1].append(("text", self.unquote(literal)))
            elif opener:
                alternatives[-1][1].append(("open", opener[5:-1]))
            elif word in ("close", "drop", "wrong"):
                alternatives[-1][1].append((word, None))
            else:
                low, high = 1, 1
                if repeat == "?":
                    low, high = 0, 1
                elif repeat == "*":
                    low, high = 0, 3
                elif repeat == "+":
                    low, high = 1, 4
                elif repeat:
                    low, high = (int(x) for x in repeat[1:-1].split(","))
                alternatives[-1][1].append(("rule", (word, low, high)))
        return alternatives

    def generate(self, start, rng, budget):
        self.rng = rng
        self.budget = budget
        self.output = bytearray()
        self.open_names = []
        self.expand(start)
        return bytes(self.output)

    def spent(self):
        return len(self.output) >= self.budget

    def expand(self, name):
        alternatives = self.rules[name]
        if self.spent():
            chosen = alternatives[-1][1]
        else:
            chosen = self.rng.choices([a[1] for a in alternatives], [a[0] for a in alternatives])[0]
        for kind, value in chosen:
            if kind == "text":
                self.output += value
            elif kind == "open":
                text = self.capture(value)
                self.open_names.append(text)
                self.output += text
            elif kind == "close":
                self.output += self.open_names.pop()
            elif kind == "drop":
                self.open_names.pop()
            elif kind == "wrong":
                self.output += self.open_names[-1] + b"x" if self.open_names else b"x"
            else:
                rule, low, high = value
                count = low if self.spent() else self.rng.randint(low, high)
                for _ in range(count):
                    if rule in self.words:
                        self.output += self.rng.choice(self.words[rule])
                    else:
                        self.expand(rule)

    def capture(self, rule):
        mark = len(self.output)
        if rule in self.words:
            self.output += self.rng.choice(self.words[rule])
        else:
            self.expand(rule)
        text = bytes(self.output[mark:])
        del self.output[mark:]
        return text


def case(*parts):
    with open(os.path.join(CASES, *parts), "rb") as handle:
        return handle.read()


def cases(folder):
    names = sorted(n for n in os.listdir(os.path.join(CASES, folder)) if n.endswith(".xml"))
    return [(name, case(folder, name)) for name in names]


def same_set_names(count, stem, start=0):
    """Names of equal length whose keys fall in one set of the table."""
    groups = {}
    n = start
    while True:
        name = b"%s%03d" % (stem, n)
        key, length = km.name_key(name)
        set_index, _ = km.key_hash(key, length)
        groups.setdefault(set_index, []).append(name)
        if len(groups[set_index]) == count:
            return groups[set_index]
        n += 1


def refused_declarations(events, name):
    """Checks that a prefixed declaration whose prefix has no ID is not applied and that no
    name of its document takes its URI, which must have an ID for the check to show."""
    refused = set()
    for event in events:
        if event >> 60 == km.EV_NSDECL and (event >> 50) & 0x3FF == km.noid() and not (event >> 16) & 1:
            assert (event >> 14) & 1, "%s: a declaration of a prefix without an ID was applied" % name
            assert (event >> 30) & 0x3FF != km.noid(), "%s: a refused declaration's URI has no ID" % name
            refused.add((event >> 30) & 0x3FF)
    assert refused, "%s: no prefix without an ID was declared" % name
    for event in events:
        if event >> 60 in (km.EV_START, km.EV_END, km.EV_ATTR):
            assert (event >> 30) & 0x3FF not in refused, "%s: a name took a refused declaration's URI" % name


def events_under(engine, data, revision):
    """Events of data on a copy of engine under the given revision; engine is untouched."""
    history = engine.windows, engine.events
    engine.windows, engine.events = [], []
    trial = copy.deepcopy(engine)
    engine.windows, engine.events = history
    trial.checker.revision = revision
    return [event for chunk, keep, last in km.document_beats(data)
            for event in trial.beat(chunk, keep, last)]


def document_errors(events):
    return [event & 0xFFFF for event in events if event >> 60 == km.EV_DOC_END][-1]


def reserved_case(vectors, name, data):
    """Adds a reserved-prefix case after checking what its name says of it. A legal_ case,
    and a refused_ one whose reserved declarations the base refuses for other reasons,
    give the same events in both revisions. A reserved_ case sets RESERVED in the ECO
    revision only. A legacy_ feed has no error in the base, and in the ECO revision only
    RESERVED and the UNBOUND that a refused declaration can leave behind."""
    base = events_under(vectors.engine, data, "base")
    eco = events_under(vectors.engine, data, "eco")
    reserved = 1 << km.ERR_RESERVED
    assert not document_errors(base) & reserved, "%s: the base set RESERVED" % name
    if name.startswith(("legal_", "refused_")):
        assert base == eco, "%s: the revisions differ on a legal case" % name
    elif name.startswith(("reserved_", "legacy_")):
        assert document_errors(eco) & reserved, "%s: the revision did not set RESERVED" % name
        if name.startswith("legacy_"):
            assert document_errors(base) == 0, "%s: the base finds %04x" % (name, document_errors(base))
            other = document_errors(eco) & ~(reserved | 1 << km.ERR_UNBOUND)
            assert other == 0, "%s: the revision finds %04x besides the rule" % (name, other)
    else:
        raise AssertionError("%s: a reserved-prefix case is legal_, refused_, reserved_ or legacy_" % name)
    vectors.document(data)


def probes(number):
    """Two documents around a flush: the second writes a new name of the first one's set
    before the first one's name, so that the ways, and so the IDs, show whether the
    table was swept in between."""
    first, second = same_set_names(2, b"probe%d_" % number)
    return (b"<probe><%s/></probe>" % first, b"<probe><%s/><%s/></probe>" % (second, first))


# vectors of one run

class Vectors:
    revision = "base"

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.events = []
        self.plan = []
        self.segment = 0
        self.sent = 0
        self.engine = km.Engine(revision=self.revision)
        self.records = []
        self.error_bits = 0
        self.restart_counters()

    def restart_counters(self):
        self.documents = 0
        self.event_count = 0
        self.lookups = 0
        self.inserts = 0

    def op(self, code, a=0, b=0):
        self.plan.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF))

    # beats and the model

    def beat(self, data, keep, last, latency=False):
        """One beat; bytes past data are noise that the engine must ignore."""
        if km.beat_is_legal(keep, last):
            assert len(data) == bin(keep).count("1"), "beat data and tkeep disagree"
        raw = bytes(data[:km.WINDOW]) + bytes(self.rng.getrandbits(8)
                                              for _ in range(km.WINDOW - min(len(data), km.WINDOW)))
        window = self.engine.beat(raw, keep, last)
        record = self.engine.windows[-1]
        index = len(self.beats)
        inserts = sum(1 for slot in record["slots"]
                      if slot.lookup is not None and slot.lookup.inserted)
        ctrl = (CTRL_LAST if last else 0) | (CTRL_LATENCY if latency else 0) | \
            (min(inserts, 63) << 2) | (min(record["lookups"], 255) << 8) | (self.segment << 16)
        self.beats.append((raw, keep, ctrl))
        self.records.append(record)
        for event in window:
            self.events.append((event, index, self.segment))
            if event >> 60 == km.EV_ERROR:
                self.error_bits |= (event >> 44) & 0xFFFF
        self.event_count += len(window)
        self.lookups += record["lookups"]
        self.inserts += inserts
        if last:
            self.documents += 1
        return index

    def document(self, data, latency=False, pauses=()):
        """Adds a document; pauses maps a beat offset to a callback run, with the source
        stopped, before that beat."""
        beats = km.document_beats(data)
        first = len(self.beats)
        pauses = dict(pauses)
        for offset, (chunk, keep, last) in enumerate(beats):
            if offset in pauses:
                self.send(wait=True)
                pauses[offset](self, first + len(beats) - 1)
            self.beat(chunk, keep, last, latency)
        return first, len(self.beats)

    def documents_of(self, items, latency=False):
        for data in items:
            self.document(data, latency)

    def latency_group(self, first):
        """Times the tags of the beats from first on, once their events have left."""
        self.drain(16)
        self.op(OP_LATENCY, first, len(self.beats))

    def latency_check(self):
        self.op(OP_LATENCY_CHECK)

    def latency_span(self, series, point, first):
        """Reports the worst tag latency of the beats from first on under a series and a
        point, with no verdict; the groups in the span are judged as usual."""
        self.drain(0)
        self.op(OP_LATENCY_SPAN, series, point)
        self.op(OP_DATA, 0, first)
        self.op(OP_DATA, 0, len(self.beats))

    def documents_mark(self):
        self.drain()
        self.op(OP_DOCUMENTS, 0, 0)

    def documents_growth(self, count):
        self.drain()
        self.op(OP_DOCUMENTS, 1, count)

    def measured(self, data):
        """A document alone in the engine, with its tags timed and its held cycles
        compared with the holds that the interface lists."""
        self.drain(40)
        first, end = self.document(data, latency=True)
        self.drain(40)
        self.op(OP_HOLDS, first, listed_holds(self.records[first:end]))
        return first, end

    # plan

    def send(self, wait=False):
        if len(self.beats) > self.sent:
            self.op(OP_SEND, 0, len(self.beats))
            self.sent = len(self.beats)
        if wait:
            self.op(OP_WAIT_SENT)

    def drain(self, idle=32):
        self.send()
        self.op(OP_DRAIN, 0, idle)

    def idle(self, cycles):
        self.send(wait=True)
        self.op(OP_IDLE, 0, cycles)

    def source_mode(self, gap_percent, gap_max):
        self.op(OP_SOURCE_MODE, gap_percent, gap_max)

    def sink_mode(self, mode, percent=0):
        self.op(OP_SINK_MODE, mode, percent)

    def config(self, value, twice=False):
        self.send()
        self.op(OP_CONFIG, 1 if twice else 0, value)

    def flush(self, last_beat=None, merge=1):
        """Requests a flush with the source stopped; the model sweeps at once between
        documents, else after the document's last beat."""
        at_once = self.engine.tokenizer.position == 0 and self.engine.checker.window_index == 0
        self.engine.request_flush()
        self.op(OP_FLUSH, merge, NO_BEAT if at_once else last_beat)

    def flush_wait(self):
        self.send()
        self.op(OP_FLUSH_WAIT)

    def counters(self):
        self.drain()
        self.op(OP_COUNTERS)
        for value in (self.documents, self.event_count, self.lookups, self.inserts):
            self.op(OP_DATA, 0, value)

    def apb_write(self, offset, value):
        self.send()
        self.op(OP_APB_WRITE, offset, value)

    def reset_after_end(self, delay_ps):
        """A core reset delay_ps after the DOC_END of the last document sent. The bench
        then reads ERROR, expects the document's classes and irq, and clears it."""
        self.send()
        self.op(OP_RESET_AFTER_END, delay_ps, self.error_bits)
        self.error_bits = 0
        self.new_segment()

    def error_check(self, clear=True):
        self.drain()
        self.op(OP_ERROR_CHECK, 1 if clear else 0, self.error_bits)
        if clear:
            self.error_bits = 0

    def new_segment(self):
        self.segment += 1
        self.engine = km.Engine(revision=self.revision)
        self.restart_counters()

    def reset_during(self, code, items, where=AT_TRAFFIC, value=0):
        """Documents that a reset lands in; after a core reset the model starts afresh.
        At AT_FLUSH and AT_LATE_FLUSH the source stops at a beat of the second document,
        a flush is requested there, and the reset follows; value is then that beat.
        At AT_LATE_FLUSH the reset may lose the request, and the bench writes it again
        after the reset, before the document ends, so that the flush lands either way."""
        flushing = where in (AT_FLUSH, AT_LATE_FLUSH)
        assert where != AT_LATE_FLUSH or code == OP_APB_RESET
        self.send(wait=True)
        first = len(self.beats)
        for position, data in enumerate(items):
            beats = km.document_beats(data)
            stop = self.rng.randint(1, len(beats) - 1) if len(beats) > 1 else 0
            if flushing and position == 1:
                assert stop > 0, "a flush before a reset needs a document in progress"
            for offset, (chunk, keep, last) in enumerate(beats):
                if flushing and position == 1 and offset == stop:
                    value = len(self.beats)
                    self.engine.request_flush()
                self.beat(chunk, keep, last)
        self.op(code, where, first)
        self.op(OP_DATA, 0, len(self.beats))
        self.op(OP_DATA, 0, value)
        self.sent = len(self.beats)
        if code != OP_CORE_RESET:
            self.error_bits = 0
        if code != OP_APB_RESET:
            self.new_segment()

    def flush_shows(self, data):
        """Whether a flush just before data, between documents, changes its events."""
        history = self.engine.windows, self.engine.events
        self.engine.windows, self.engine.events = [], []
        kept, swept = copy.deepcopy(self.engine), copy.deepcopy(self.engine)
        self.engine.windows, self.engine.events = history
        swept.request_flush()
        events = []
        for engine in (kept, swept):
            events.append([event for chunk, keep, last in km.document_beats(data)
                           for event in engine.beat(chunk, keep, last)])
        return events[0] != events[1]

    def core_reset_flush(self):
        self.drain()
        self.op(OP_CORE_RESET_FLUSH)
        self.new_segment()
        self.engine.request_flush()

    def apb_reset_flush(self):
        self.drain()
        self.op(OP_APB_RESET_FLUSH)
        self.error_bits = 0
        self.engine.request_flush()

    def write(self, folder):
        self.op(OP_END, len(self.beats), len(self.events))
        header = "// generated by %s\n" % command(self.revision)
        self.plan.insert(0, (OP_HEADER, len(self.beats), len(self.events)))
        stem = os.path.join(folder, self.name)
        with open(stem + ".beats.hex", "w") as out:
            out.write(header)
            for raw, keep, ctrl in self.beats:
                out.write("%08x%08x%s\n" % (ctrl, keep, raw[::-1].hex()))
            out.write("f" * 80 + "\n")
        with open(stem + ".events.hex", "w") as out:
            out.write(header)
            for event, beat, segment in self.events:
                out.write("0000%04x%08x%016x\n" % (segment, beat, event))
            out.write("f" * 32 + "\n")
        with open(stem + ".plan.hex", "w") as out:
            out.write(header)
            for code, a, b in self.plan:
                out.write("%02x%06x%08x\n" % (code, a, b))


# documents

def listed_holds(windows):
    """Held cycles that the interface lists for these windows with the event port always
    ready and the source back to back: lookups beyond the first in a window, inserted
    names, restores after the end of an element that declared N > 0 namespaces among its
    first 16 attributes (N + 1 after an end tag, N + 2 after an empty-element tag),
    one cycle for each lookup whose marks split around its terminator or crowd a
    document's end as the interface's Input stream section describes, and the holds of
    declarations that may re-send attributes (see resend_holds). A pause of the source
    hides the held cycles after a window's last lookup, except those of a lookup held for
    restores after a > or for an empty namespace value, and those of a re-sending
    declaration, which close the port whether or not a beat follows."""
    holds = 0
    declared = 0
    open_elements = []
    end_restores = []
    for record in windows:
        holds += max(record["lookups"] - 1, 0)
        holds += sum(1 for slot in record["slots"] if slot.lookup is not None and slot.lookup.inserted)
        for event in record["events"]:
            kind = event >> 60
            if kind == km.EV_NSDECL and (event >> 17) & 0x1F < 16:
                declared += 1
            elif kind == km.EV_START and (event >> 16) & 1:
                holds += declared + 2 if declared else 0
                declared = 0
            elif kind == km.EV_START:
                open_elements.append(declared)
                declared = 0
            elif kind == km.EV_END and open_elements:
                count = open_elements.pop()
                holds += count + 1 if count else 0
                end_restores.append(count > 0)
    return holds + split_holds(windows, end_restores) + resend_holds(windows)


def signature(item):
    key, length = km.name_key(item.text)
    return km.key_hash(key, length)[1]


class ResendState:
    """Prefixes of the open tag's attributes as the extractor keeps them: the signature of
    each prefixed attribute's prefix among the first 16, by position. A declaration xmlns:p
    counts the earlier ones with the signature of p, and the lookup of its value carries the
    count n as re-sent ATTR events and owes 1 + ceil(n / 2) held cycles."""

    def __init__(self):
        self.attrs = 0
        self.entries = {}
        self.prefix = None
        self.count = 0

    def region(self, marks, prefix):
        vend = next((mark for mark in marks if mark.vend), None)
        if vend is not None and self.attrs < 16:
            if vend.prefixed and prefix is not None:
                self.entries[self.attrs] = prefix
            self.attrs += 1
        if any(mark.close != km.CLOSE_NONE for mark in marks):
            self.attrs = 0
            self.entries = {}

    def slot(self, slot, last):
        """Re-sent events of the slot. Both regions take the prefix from before the slot's
        own lookup, which is always that of their value end."""
        resent = 0
        item = slot.lookup
        if item is not None and item.kind == km.K_VALUE and any(mark.vend for mark in slot.post):
            resent = self.count
        prefix = self.prefix
        if item is not None and item.kind == km.K_ATTR:
            if item.first:
                self.prefix = None if not item.prefix or item.long else signature(item)
                self.count = 0
            elif not item.prefix:
                self.count = 0 if item.long else sum(1 for entry in self.entries.values()
                                                     if entry == signature(item))
        self.region(slot.pre, prefix)
        self.region(slot.post, prefix)
        if last:
            self.__init__()
        return resent


def resend_holes(resent):
    return 1 + (resent + 1) // 2 if resent else 0


def resend_holds(windows):
    state = ResendState()
    holds = 0
    for record in windows:
        for slot in record["slots"]:
            last = record["last"] and slot is record["slots"][-1]
            holds += resend_holes(state.slot(slot, last))
    return holds


def split_holds(windows, end_restores):
    """Lookups that carry an empty namespace value's closing quote on one side of their
    terminator and another mark on the other side, the end of a tag that restores
    bindings before their terminator and another tag's end from it on, or, as a
    document's last lookup, a tag's end from their terminator on with three of the
    marks that crowd it (see crowded). End tags meet their END events in the same order,
    which gives each its restores. text follows the character data since the last tag
    end, as the checker's pending count does. The tag state gives the late checks at a
    document's end (see TagState). An empty-element tag that declared namespaces costs
    nothing here, since its N + 2 restores pay for the work after it."""
    holds = 0
    ends = iter(end_restores)
    text = 0
    tag = TagState()
    for record in windows:
        for slot in record["slots"]:
            pre, post = slot.regions()
            last = record["last"] and slot is record["slots"][-1]
            is_crowded = last and crowded(slot, text)
            if is_crowded:
                holds += 1
            holds += tag.slot(slot, last, is_crowded)
            if post.close != km.CLOSE_NONE:
                text = post.text
            elif pre.close != km.CLOSE_NONE:
                text = pre.text + post.text
            else:
                text = min(text + pre.text + post.text, 511)
            if last:
                text = 0
            before = [mark for mark in slot.pre if mark.vend or mark.close != km.CLOSE_NONE]
            after = [mark for mark in slot.post if mark.vend or mark.close != km.CLOSE_NONE]
            empty_before = any(mark.vend and mark.empty_value and mark.declaration for mark in before)
            empty_after = any(mark.vend and mark.empty_value and mark.declaration for mark in after)
            restoring_before = False
            for mark in before + after:
                if mark.close == km.CLOSE_END:
                    restores = next(ends, False)
                    if mark in before and restores:
                        restoring_before = True
            if slot.lookup is None:
                continue
            if (empty_before and len(after) > 0) or (empty_after and len(before) > 0):
                holds += 1
            if restoring_before and any(mark.close != km.CLOSE_NONE for mark in after):
                holds += 1
    return holds


class TagState:
    """Declarations and value ends of the open tag, as the extractor counts them. A
    document's last lookup that carries the value end of a prefixed attribute among the
    first 16, other than a declaration, before the close of a start or empty-element tag
    is held for one more cycle, unless it is crowded or restores bindings."""

    def __init__(self):
        self.decls = 0
        self.attrs = 0
        self.depth = 0
        self.declaring = []

    def region(self, marks):
        vend = next((mark for mark in marks if mark.vend), None)
        close = next((mark.close for mark in marks if mark.close != km.CLOSE_NONE), km.CLOSE_NONE)
        prefixed = False
        if vend is not None and self.attrs < 16:
            prefixed = vend.prefixed
            self.attrs += 1
            if vend.declaration:
                self.decls += 1
        owing = False
        if close == km.CLOSE_START:
            self.depth += 1
            if self.decls:
                self.declaring.append(self.depth)
        elif close == km.CLOSE_EMPTY:
            owing = self.decls > 0
        elif close == km.CLOSE_END:
            if self.declaring and self.declaring[-1] == self.depth:
                self.declaring.pop()
                owing = True
            self.depth = max(self.depth - 1, 0)
        return vend, close, prefixed, owing

    def slot(self, slot, last, is_crowded):
        pre_vend, pre_close, pre_prefixed, pre_owing = self.region(slot.pre)
        if pre_close != km.CLOSE_NONE:
            self.decls = self.attrs = 0
        post_vend, post_close, post_prefixed, post_owing = self.region(slot.post)
        if post_close != km.CLOSE_NONE:
            self.decls = self.attrs = 0
        opens = (km.CLOSE_START, km.CLOSE_EMPTY)
        holds = 0
        pre_late = pre_prefixed and (pre_close in opens or (pre_close == km.CLOSE_NONE and post_close in opens))
        post_late = post_prefixed and post_close in opens
        if last and not is_crowded and not pre_owing and not post_owing and (pre_late or post_late):
            holds += 1
        if last:
            self.__init__()
        return holds


def crowded(slot, text):
    """A document's last lookup that carries a tag's end from its terminator on and three
    of these: an attribute value's end and a tag's end before its terminator, more than
    255 bytes of character data before that tag's end, and an attribute value's end and
    character data from its terminator on. Namespace values do not count. Taken whole with
    the TEXT of that character data, its closes come with four events besides their ERROR."""
    pre_end = next((mark for mark in slot.pre if mark.vend), None)
    post_end = next((mark for mark in slot.post if mark.vend), None)
    pre_close = any(mark.close != km.CLOSE_NONE for mark in slot.pre)
    post_close = any(mark.close != km.CLOSE_NONE for mark in slot.post)
    events = (int(pre_end is not None and not pre_end.declaration) + int(pre_close) +
              int(pre_close and text >= 256) + int(post_end is not None and not post_end.declaration) +
              int(any(mark.text > 0 for mark in slot.post)))
    return post_close and events >= 3


def filler(count):
    """White space after the root element, count bytes in lines of 32."""
    return (b" " * 31 + b"\n") * (count // 32)


def records(grammar, rng, count, budget=400):
    return [grammar.generate("document", rng, budget) for _ in range(count)]


def nested(name, depth):
    return b"<%s>" % name * depth + b"</%s>" % name * depth


def prefixes_document(count, body=b""):
    declarations = b"".join(b" xmlns:p%d='urn:karnali:ns%d'" % (i, i) for i in range(count))
    return b"<r%s>%s</r>" % (declarations, body)


def shadow_document(count):
    """A tag rebinding count prefixes, names in each right after it, then another
    rebinding tag right after the end tag restores them."""
    outer = b"".join(b" xmlns:s%d='urn:outer:%d'" % (i, i) for i in range(16))
    inner = b"".join(b" xmlns:s%d='urn:inner:%d'" % (i, i) for i in range(count))
    again = b"".join(b" xmlns:s%d='urn:again:%d'" % (i, i) for i in range(count))
    names = b"".join(b"<s%d:n s%d:a='%d'/>" % (i, i, i) for i in range(count))
    return (b"<r%s><k%s>%s</k><k%s>%s</k>%s</r>" %
            (outer, inner, names, again, names, names))


def attributes_document(count):
    attributes = b"".join(b" a%d='%d'" % (i, i) for i in range(count))
    return b"<r><t%s><u/></t><t%s/><v/></r>" % (attributes, attributes)


def new_names_document():
    """Runs of new names back to back, several of them in one set of the table."""
    group = same_set_names(4, b"n")
    other = same_set_names(3, b"m")
    names = group + other + [b"q%d" % i for i in range(6)]
    body = b"".join(b"<%s></%s>" % (name, name) for name in names)
    dense = b"".join(b"<%s/>" % name for name in same_set_names(4, b"d"))
    return b"<root>%s%s</root>" % (body, dense)


def chardata_document(beats):
    text = bytearray()
    words = b"the quick brown fox jumps over a lazy dog while engines stream bytes ".split()
    rng = random.Random(7)
    while len(text) < beats * km.WINDOW:
        text += rng.choice(words) + b" "
    # window 0 holds the open tag and the start of the text; the rest is pure text
    return b"<t>" + bytes(text[:beats * km.WINDOW - 3]) + b"</t>\n"


# runs

def build_workload(folder):
    grammar = Grammar(os.path.join(CASES, "records.grammar"))
    rng = random.Random(11)
    v = Vectors("workload", seed=11)
    v.config(0x5A)
    v.idle(40)

    # records and namespaces
    v.document(case("workload", "catalog.xml"), latency=True)
    v.document(case("workload", "soap_order.xml"), latency=True)
    for data in records(grammar, rng, 30, budget=900):
        v.document(data, latency=True)
    v.document(case("workload", "feed.xml"), latency=True)

    # character data, measured
    v.drain(40)
    first, end = v.document(chardata_document(64), latency=True)
    v.drain(40)
    v.op(OP_FIGURE_CHARDATA, first + 1, end - 2)

    # known names, measured on the second pass
    known = case("workload", "records.xml")
    v.document(known, latency=True)
    v.drain(40)
    first, end = v.document(known, latency=True)
    v.drain(40)
    v.op(OP_FIGURE_NAMES, first, end - 1)

    for data in records(grammar, rng, 30, budget=900):
        v.document(data, latency=True)
    v.document(case("workload", "schema_instance.xml"), latency=True)
    v.counters()
    v.write(folder)


def build_directed(folder, reserved=False):
    v = Vectors("directed", seed=21)

    # new names, first after reset and again after a flush
    names = new_names_document()
    before, after = probes(0)
    v.document(names, latency=True)
    v.document(before)
    v.drain()
    v.flush()
    v.flush_wait()
    v.document(names, latency=True)
    v.document(after)
    v.document(names, latency=True)

    # shadowed prefixes
    for count in (1, 4, 16):
        v.document(shadow_document(count), latency=True)

    # attributes followed at once by a tag
    for count in (1, 3, 16):
        v.document(attributes_document(count), latency=True)

    # hand-written cases
    # The prefix_ cases declare prefixes without an ID to URIs that nothing else declares.
    for name, data in cases("directed"):
        first = len(v.events)
        v.document(data)
        if name.startswith("prefix_"):
            refused_declarations([event for event, _, _ in v.events[first:]], name)

    # known names under a root that declares, measured on the second pass
    # Declarations in an open tag must cost the extractor no holes. We owe those only
    # once the declaring element ends, which here falls after the measured beats.
    scoped = case("known_names", "scoped_records.xml")
    v.document(scoped)
    v.drain(40)
    first, end = v.document(scoped, latency=True)
    v.drain(40)
    v.op(OP_FIGURE_NAMES, first, end - 1)

    # multi-name windows with the source idle after them
    busy = b"<w a='1' b='2' c='3' d='4'/><x y='1' z='2'/><v/><u/><t s='1'/><q/><p/>"
    for stop in (1, 2):
        first = len(v.beats)
        v.document(b"<r>" + busy + busy + b"<e f='1'/>" * 4 + b"</r>", latency=True,
                   pauses={stop: lambda vectors, last: vectors.op(OP_IDLE, 0, 24)})
        v.idle(24)

    # end tags closed after white space, pairs of four events and shadowing restores, each
    # document after its names are in a swept table
    v.drain()
    v.flush()
    v.flush_wait()
    end_tag_space(v)
    four_events(v)
    shadow_restores(v)

    # declarations that re-send attributes, in a swept table
    v.drain()
    v.flush()
    v.flush_wait()
    resend_groups(v)

    # reserved prefixes and namespaces
    # Each case starts in a swept table, since a name that found its set full would have
    # no ID and could hide the rule. By this point of the run r, u and x have none, so the
    # two directed cases with reserved declarations go again, in a swept table.
    if reserved:
        again = [("legal_xml_lang.xml", case("directed", "xml_lang.xml")),
                 ("reserved_xml_uri_positions.xml", case("directed", "xml_uri_positions.xml"))]
        for name, data in again + cases("reserved"):
            v.drain()
            v.flush()
            v.flush_wait()
            reserved_case(v, name, data)

    # tokens that the checker's first stage still splits, in a swept table again
    # They come last, so that their failures cannot end the run before the cases above.
    v.drain()
    v.flush()
    v.flush_wait()
    two_end_tags(v)
    default_undeclared(v)
    third_prefix(v)
    deep_closes(v)
    restoring_end_close(v)
    v.counters()
    v.error_check()

    # tags behind a document's last token and behind a backed-up event port, timed by group
    v.drain()
    v.flush()
    v.flush_wait()
    last_token_splits(v)
    event_backlog(v)
    resolved_attributes(v)
    paused_restores(v)
    shadowing_empty_tags(v)
    v.counters()
    v.error_check()
    v.write(folder)


def build_errors(folder):
    v = Vectors("errors", seed=31)
    for _, data in cases("errors"):
        v.document(data)

    # depth, attribute buffer, bindings and scope log
    v.document(b"<doc>" + nested(b"d", 257) + b"</doc>")
    v.document(b"<r>" + nested(b"d", 255) + b"</r>")
    attributes = b"".join(b" a%d='%d'" % (i, i) for i in range(17))
    v.document(b"<r><e%s/></r>" % attributes)
    v.document(prefixes_document(33, b"<p32:x/>"))
    rebind = b"".join(b"<e xmlns:p='urn:%d'>" % i for i in range(66)) + b"</e>" * 66
    v.document(b"<r>" + rebind + b"</r>")

    # a full set in the table, and long names
    crowd = same_set_names(5, b"f")
    v.document(b"<r>" + b"".join(b"<%s/>" % name for name in crowd) + b"</r>")
    v.document(b"<r><%s/><a %s='1'/><%s:x/></r>" % (b"L" * 33, b"A" * 40, b"P" * 33))
    v.drain()
    v.error_check(clear=False)

    # protocol errors: a bad beat inside a document, and bad tlast beats
    full = (1 << 32) - 1
    v.beat(b"<r><item>0123456789abcdef</item>", full, False)
    v.beat(b"<item>dropped with its beat</it", 0x0000FFFF, False)
    v.beat(b"<item>kept</item>".ljust(32), full, False)
    v.beat(b"</r>", 0xF, True)
    v.beat(b"<r/>", 0, False)
    v.beat(b"", 0, True)
    v.beat(b"<r>0123</r>", 0x0F0F, True)
    v.beat(b"<r>".ljust(32), full, False)
    v.beat(b"</r>", 0x50, True)
    v.beat(b"<r></r>".ljust(32), full, False)
    v.beat(b"<x/>".ljust(32), (1 << 31) - 1, False)
    v.beat(b"", 0, True)
    v.document(b"<r>after</r>")
    v.error_check()

    # attribute and declaration names with a prefix and no local part
    v.drain()
    v.flush()
    v.flush_wait()
    colon_names(v)
    v.error_check()
    v.counters()
    v.write(folder)


def build_flush(folder):
    grammar = Grammar(os.path.join(CASES, "records.grammar"))
    rng = random.Random(41)
    v = Vectors("flush", seed=41)
    same = case("workload", "records.xml")

    # first cycle after each reset
    before, after = probes(0)
    v.document(before)
    v.core_reset_flush()
    v.document(after)
    v.document(same)
    before, after = probes(1)
    v.document(before)
    v.apb_reset_flush()
    v.document(after)
    v.flush_wait()

    # mid-document, between documents, merged
    rounds = ("mid", "between", "mid_merged", "between_merged", "mid", "between")
    for number, where in enumerate(rounds, 2):
        before, after = probes(number)
        items = [before] + records(grammar, rng, 1, budget=500) + [same, after, same]
        merge = 2 if where.endswith("merged") else 1
        for position, data in enumerate(items):
            beats = len(km.document_beats(data))
            if where.startswith("mid") and position == 2 and beats > 1:
                stop = rng.randint(1, beats - 1)
                v.document(data, pauses={stop: lambda vectors, last, m=merge:
                                         vectors.flush(last, m)})
                continue
            v.document(data)
            if where.startswith("between") and position == 2:
                v.send(wait=True)
                v.flush(merge=merge)
        v.flush_wait()
    v.counters()
    v.write(folder)


def build_reset(folder, name, code):
    grammar = Grammar(os.path.join(CASES, "records.grammar"))
    rng = random.Random({"reset_core": 51, "reset_apb": 52, "reset_both": 53}[name])
    v = Vectors(name, seed=rng.randint(0, 1 << 30))
    v.config(0x3C)
    v.documents_of(records(grammar, rng, 2, budget=500))
    v.counters()
    places = [AT_TRAFFIC, AT_FLUSH, AT_CONFIG, AT_FLUSH, AT_TRAFFIC, AT_FLUSH, AT_IDLE, AT_FLUSH]
    if code == OP_APB_RESET:
        places = [AT_TRAFFIC, AT_LATE_FLUSH, AT_CONFIG, AT_FLUSH, AT_TRAFFIC, AT_LATE_FLUSH,
                  AT_IDLE, AT_FLUSH, AT_LATE_FLUSH, AT_LATE_FLUSH]
    for number, where in enumerate(places):
        items = records(grammar, rng, 4, budget=500)
        before, after = probes(number)
        if where in (AT_FLUSH, AT_LATE_FLUSH):
            items = [before] + items[1:3] + [after]
        elif code == OP_APB_RESET:
            # an APB reset alone must not flush, which the probe after it would show
            items = [before] + items[1:]
        v.reset_during(code, items, where, rng.randint(1, 255))
        if where not in (AT_FLUSH, AT_LATE_FLUSH) and code == OP_APB_RESET:
            assert v.flush_shows(after), "probe %d would not show a flush" % number
            v.document(after)
        v.documents_of(records(grammar, rng, 2, budget=500))
        v.document(case("errors", "mismatch.xml"))
        v.counters()
        v.error_check()
    if code == OP_CORE_RESET:
        reset_errors(v)
    v.write(folder)


def build_apb(folder):
    grammar = Grammar(os.path.join(CASES, "records.grammar"))
    rng = random.Random(61)
    v = Vectors("apb", seed=61)
    v.documents_of(records(grammar, rng, 3))
    v.counters()
    v.document(case("errors", "mismatch.xml"))
    v.document(case("errors", "unbound.xml"))
    v.drain()
    before, after = probes(0)
    v.document(before)
    v.drain()
    v.op(OP_REGISTERS, 0, v.error_bits)
    v.error_bits = 0
    v.engine.request_flush()
    v.document(after)

    # crossings under traffic
    v.config(0x11, twice=True)
    v.documents_of(records(grammar, rng, 4))
    v.config(0x99)
    v.idle(200)
    v.documents_of(records(grammar, rng, 3))
    v.document(case("errors", "duplicate_attribute.xml"))
    v.counters()
    v.error_check()

    # RESERVED alone in the register and interrupt checks
    if v.revision == "eco":
        v.document(case("reserved", "legacy_atom_xmlns.xml"))
        v.drain()
        assert v.error_bits == 1 << km.ERR_RESERVED, "the feed must set RESERVED alone"
        v.op(OP_REGISTERS, 0, v.error_bits)
        v.error_bits = 0
        v.engine.request_flush()
        v.counters()

    # owed DOC_ENDs beside the next document's own
    document_counts(v)
    v.write(folder)


def build_random(folder, name, seed, backpressure):
    grammar = Grammar(os.path.join(CASES, "random.grammar"))
    rng = random.Random(seed * 1000 + (7 if backpressure else 3))
    v = Vectors("%s_%d" % (name, seed), seed=seed)
    if backpressure:
        v.sink_mode(SINK_BURSTS, 50)
        v.source_mode(30, 6)
    else:
        v.sink_mode(SINK_RANDOM, 15)
        v.source_mode(10, 4)
    for index in range(40 if backpressure else 60):
        data = grammar.generate("document", rng, rng.choice([120, 300, 800]))
        roll = rng.random()
        beats = len(km.document_beats(data))
        if not backpressure and roll < 0.08 and beats > 1:
            before, after = probes(index)
            stop = rng.randint(1, beats - 1)
            v.document(before)
            v.document(data, pauses={stop: lambda vectors, last: vectors.flush(last)})
            v.document(after)
            continue
        v.document(data)
        if not backpressure and roll > 0.94:
            v.config(rng.randint(0, 255))
        elif not backpressure and roll > 0.9:
            before, after = probes(index)
            v.document(before)
            v.send(wait=True)
            v.flush()
            v.document(after)
    if backpressure:
        owed_lanes(v, seed)
    v.flush_wait()
    v.counters()
    v.error_check()
    v.write(folder)


# Tags that rebind prefixes of their root and end beside other tags, drawn at random, each
# document once untimed and then timed with the source stopping before random beats. The run
# stays out of tb/run.sh's default list, so we start it with TB_RUNS=test=restores.
RESTORE_PARTS = (b"<record xmlns:p='b'/>", b"<record xmlns:p='b' a='1'/>", b"<record a='1' xmlns:p='b'/>",
                 b"<item xmlns:q='u' xmlns:p='v'/>", b"<item xmlns:p='v' xmlns:q='w' a='1'/>",
                 b"<b xmlns:p='u'></b >", b"<b xmlns:p='u' xmlns:q='v'></b>", b"<b xmlns:q='u'><qty/></b >",
                 b"<qty/>", b"<name x='1' y='2'>", b"</name>", b"<price>")
RESTORE_DOCUMENTS = 120


def source_stop(cycles):
    return lambda vectors, last: vectors.op(OP_IDLE, 0, cycles)


def restore_document(rng):
    parts = []
    open_names = 0
    for _ in range(rng.randint(2, 9)):
        part = rng.choice(RESTORE_PARTS)
        if part == b"</name>" and not open_names:
            continue
        if part == b"<name x='1' y='2'>":
            open_names += 1
        elif part == b"</name>":
            open_names -= 1
        elif part == b"<price>":
            part = b"<price>" + rng.choice(RESTORE_PARTS[:8]) + b"</price>"
        parts.append(part)
        if rng.random() < 0.4:
            parts.append(b"t" * rng.randint(1, 70))
    parts.append(b"</name>" * open_names)
    head = rng.choice((b"<r xmlns:p='a'>", b"<r xmlns:p='a' xmlns:q='a'>", b"<r>"))
    return b" " * rng.randint(0, 31) + head + b"".join(parts) + b"</r>"


def build_restores(folder):
    rng = random.Random(41)
    v = Vectors("restores", seed=41)
    for _ in range(RESTORE_DOCUMENTS):
        data = restore_document(rng)
        beats = len(km.document_beats(data))
        pauses = {offset: source_stop(rng.randint(1, 24)) for offset in range(1, beats) if rng.random() < 0.4}
        v.document(data)
        v.drain(40)
        first = len(v.beats)
        v.document(data, latency=True, pauses=pauses)
        v.document(filler(320))
        v.latency_group(first)
        if not pauses:
            v.drain(40)
            v.op(OP_HOLDS, first, listed_holds(v.records[first:]))
    v.latency_check()
    v.counters()
    v.error_check()
    v.write(folder)


# Tags in which declarations follow attributes with the same prefix. The checker sends such
# an attribute again with the new URI, a cycle for each one or two and one for the
# declaration, and the extractor owes those cycles as holes. The groups run alone as the
# resends run and again inside the directed run, which the sign-off's bench carries.
RESEND_TAGS = (b"<x p:a='1' xmlns:p='v'>",
               b"<x p:a='1' q:b='2' xmlns:p='v' xmlns:q='v'>",
               b"<x p:a='1' p:b='2' p:c='3' xmlns:p='v'>",
               b"<x p:a='1' q:b='2' s:c='3' xmlns:p='v' xmlns:q='v' xmlns:s='v'>")
RESEND_DECLARATIONS = b" xmlns:p='urn:a' xmlns:q='urn:b'"
RESEND_MOST = 12

# series of the run's LATENCY lines, each point the number of attributes
SERIES_RESENT = 1
SERIES_DECLARED_FIRST = 2

# Tags whose held cycles are compared with the listed ones: the most prefixes that one
# declaration can match, a declaration closed in its own lookup's region, a refused or
# unchanged declaration that still holds, and prefixes that hold nothing.
LONG_PREFIX = b"l" * 33
RESEND_MEASURED = (
    b"<e%s xmlns:p='v'/>" % b"".join(b" p:a%d='%d'" % (i, i) for i in range(15)),
    b"<e%s xmlns:q='w'>t</e>" % b"".join(b" q:a%d=''" % i for i in range(17)),
    b"<e p:a='1' xmlns:p='v'><k/></e>",
    b"<e p:a='1' xmlns:p='v' xmlns:p='w'/>",
    b"<e p:a='1' xmlns:p='u'/>",
    b"<e p:a='1' b='2' xmlns='d' xmlns:%s='x' %s:c='3' xmlns:q='y'/>" % (LONG_PREFIX, LONG_PREFIX),
)


def alternating_attributes(count):
    """count attributes p:x0='0' q:x1='1' p:x2='2' and on, each after a space."""
    return b"".join(b" %s:x%d='%d'" % (b"pq"[i % 2:i % 2 + 1], i, i) for i in range(count))


def resend_groups(v):
    root = b"<r xmlns:p='u' xmlns:q='u' xmlns:s='u'>"
    for tag in RESEND_TAGS:
        for body in (tag + b"<y/><z/></x>", tag[:-1] + b"/><y/><z/>"):
            for pad in range(0, 32, 4):
                data = b" " * pad + root + body + b"<w a='1'/>" + b"c" * 40 + b"</r>"
                v.document(data)
                v.drain(40)
                first = len(v.beats)
                v.document(data, latency=True)
                v.latency_group(first)
    v.latency_check()

    # One to twelve re-sent attributes, then the same tags with their declarations first.
    # Each series has its own latency check, so that the second, which re-sends nothing,
    # gives a verdict of its own.
    for series in (SERIES_RESENT, SERIES_DECLARED_FIRST):
        for count in range(1, RESEND_MOST + 1):
            attributes = alternating_attributes(count)
            if series == SERIES_RESENT:
                tag = b"<qty" + attributes + RESEND_DECLARATIONS + b">"
            else:
                tag = b"<qty" + RESEND_DECLARATIONS + attributes + b">"
            start = len(v.beats)
            for pad in range(32):
                data = b" " * pad + tag + b"</qty>"
                v.document(data)
                v.drain(30)
                first = len(v.beats)
                v.document(data, latency=True)
                v.latency_group(first)
            v.latency_span(series, count, start)
        v.latency_check()

    # Held cycles, each document alone with white space behind it so that they all show, and
    # the first series' tags among them again with the source stopped after the beat of their
    # last declaration.
    measured = [b"<qty%s%s></qty>" % (alternating_attributes(count), RESEND_DECLARATIONS)
                for count in (1, 2, 5, 12)]
    for tag in measured + list(RESEND_MEASURED):
        for pad in range(0, 32, 5):
            data = b" " * pad + b"<r xmlns:p='u'>" + tag + b"<z/></r>"
            v.document(data)
            v.drain(40)
            first = len(v.beats)
            v.document(data, latency=True)
            v.document(filler(320))
            v.latency_group(first)
            v.drain(40)
            v.op(OP_HOLDS, first, listed_holds(v.records[first:]))
    for tag in measured:
        for pad in range(0, 32, 5):
            data = b" " * pad + tag + b"<z/>"
            stop = data.rindex(b"'") // km.WINDOW + 1
            v.document(data)
            v.drain(40)
            first = len(v.beats)
            if stop < len(km.document_beats(data)):
                v.document(data, latency=True, pauses={stop: source_stop(20)})
            else:
                v.document(data, latency=True)
            v.latency_group(first)
    v.latency_check()


def build_resends(folder):
    v = Vectors("resends", seed=43)
    resend_groups(v)
    v.counters()
    v.error_check()
    v.write(folder)


# Directed parts of the runs above

def colon_names(v):
    v.document(b"<r><a c='2' b='1' xmlns='u'/></r>")
    for _, data in cases("colon_names"):
        v.document(data)

    # the value ends of c and of the prefix alone in one token
    for length in range(5, 15):
        v.document(b"<r>%s<a c='2' b:='1'/></r>" % (b"t" * length))
        v.document(b"<r>%s<a c='2' xmlns:='u'/></r>" % (b"t" * length))


def end_tag_space(v):
    v.document(b"<r><x/><a/></r>")
    for space in (b"", b"  "):
        v.measured(b"<r><x>%s</x%s><a/><a/></r>" % (b"t" * 14, space))
    for space in (b"", b" "):
        v.measured(b"<r>%s</r>%s" % (b"<x></x%s>" % space * 200, filler(320)))


def four_events(v):
    record = b"<record b='1' t='2'/>"
    v.document(b"<k>%s</k>" % record)

    # 265 bytes of text put the tag's close in the next window
    for length in (261, 262, 263, 264, 265, 293, 294, 295, 296):
        v.measured(b"<k>%s%s</k>" % (b"y" * length, record))

    # last tokens after 255 or 256 bytes of text
    # Each goes alone ahead of white space, since the held cycle of a crowded last token shows
    # only with a window behind it, and one group could hide a case held once too often
    # behind another held once too few.
    for after, length in ((31, 256), (28, 256), (24, 255)):
        measured_run(v, long_text_end(after, length), 1)


def long_text_end(after, length):
    """A document whose last lookup carries the > of </a > and of </r> with a line feed, so it
    is held only with over 255 bytes of text after <a ...>. That tag's > falls in a window
    without names, with after bytes of the text behind it in the same window."""
    head = b"<r><a x='%s'" % (b"v" * (53 - after))
    return head + b">" + b"t" * length + b"</a ></r>\n"


def shadow_restores(v):
    for _, data in cases("shadow_restores"):
        v.document(data)
        v.measured(data + filler(320))


# Each shape goes once with a tag after it at four offsets, twice in one window, and many
# times back to back. A lone split costs one cycle, which the token queue hides from the
# port and the latency limit's last cycle can absorb, so only the runs show every shape.

SPLIT_OFFSETS = (0, 10, 20, 30)


def primed(v, data):
    data += filler(320)
    v.document(data)
    v.measured(data)


def two_end_tags(v):
    for length in SPLIT_OFFSETS:
        primed(v, b"<r><a><b>%s</b ></a><c></c></r>" % (b"t" * length))
    primed(v, b"<r>%s%s<c></c></r>" % (b"t" * 29, b"<a><b></b ></a>" * 2))
    primed(v, b"<r>%s</r>" % (b"<a><b></b ></a>" * 100))


def default_undeclared(v):
    for length in SPLIT_OFFSETS:
        primed(v, b"<r xmlns='urn:d'>%s<x xmlns=''><a></a></x><c></c></r>" % (b"t" * length))
    primed(v, b"<r xmlns='urn:d'>%s%s%s<c></c></r>" % (b"t" * 15, b"<x xmlns=''><a>" * 2, b"</a></x>" * 2))
    primed(v, b"<r xmlns='urn:d'>%s</r>" % (b"<x xmlns=''><a></a></x>" * 40))


def third_prefix(v):
    root = b"<r xmlns:p='urn:p' xmlns:q='urn:q'>"
    for length in SPLIT_OFFSETS:
        primed(v, b"%s%s<p:a q:x='1'><b></b></p:a><c></c></r>" % (root, b"t" * length))
    primed(v, b"%s%s%s%s<c></c></r>" % (root, b"t" * 29, b"<p:a q:x='1'><b>" * 2, b"</b></p:a>" * 2))
    primed(v, b"%s%s</r>" % (root, b"<p:a q:x='1'><b></b></p:a>" * 40))


def deep_closes(v):
    # e at depth 254 and f at 255, so no element passes 256
    opens, closes = b"<d>" * 252, b"</d>" * 252
    for length in SPLIT_OFFSETS:
        primed(v, b"<r>%s%s<e><f/></e><c></c>%s</r>" % (opens, b"t" * length, closes))
    primed(v, b"<r>%s%s%s<c></c>%s</r>" % (opens, b"t" * 9, b"<e><f/></e>" * 2, closes))
    primed(v, b"<r>%s%s%s</r>" % (opens, b"<e><f/></e>" * 20, closes))


def restoring_end_close(v):
    # b shadows p, so its end tag restores, and the close after it shares the lookup of c
    root = b"<r xmlns:p='urn:o'>"
    for length in SPLIT_OFFSETS:
        primed(v, b"%s%s<a><b xmlns:p='urn:w'></b ></a><p:c/></r>" % (root, b"t" * length))
    primed(v, b"%s%s%s<p:c/></r>" % (root, b"t" * 9, b"<a><b xmlns:p='urn:w'></b ></a>" * 2))
    primed(v, b"%s%s</r>" % (root, b"<a><b xmlns:p='urn:w'></b ></a><p:c/>" * 20))


# One-beat documents back to back, among them pairs whose four events fill the lanes and owe
# their DOC_END to the next cycle. In the second shape the ATTR of y leaves just before the
# pair, so the pair can find the event FIFO exactly at its credit after a shorter stall.
OWED_END_MIX = (b"<a x='1' x='2'/>", b"<a y='0' x='1' x='2'/>", b"<a>", b"</a>", b"<a/>", b"x", b"")
OWED_END_WEIGHTS = (1, 3, 1, 1, 1, 1, 1)

# A pair of four events besides its ERROR owes the ERROR, here with DUP_ATTR in it.
OWED_ERROR_DOCUMENT = b"<r><k>%s<e y='0' t='1' t='2'/></k></r>" % (b"y" * 265)
OWED_ERROR_MIX = (OWED_ERROR_DOCUMENT, b"<a>", b"</a>", b"<a/>", b"x", b"")
OWED_ERROR_WEIGHTS = (1, 8, 8, 3, 3, 3)

# These draws bring the owed ERROR to a FIFO met exactly at its credit within 150 documents.
# Most draws of that length do not.
OWED_ERROR_DRAWS = {1: 4, 2: 6}

# m_axis_tready high for the first high cycles of every period, half of the periods in each
# run. Four lanes and the owed one overflow a FIFO met exactly at its credit only when nothing
# leaves for about five cycles, so the long stalls get more documents.
STALL_PATTERNS = tuple((high, period) for period in range(2, 10) for high in range(1, period))
SHORT_STALL_DOCUMENTS = 60
LONG_STALL_DOCUMENTS = 300
RANDOM_DOCUMENTS = 400


def owed_section(v, rng, mix, count, weights):
    for _ in range(count):
        v.document(rng.choices(mix, weights)[0])
    v.drain()


def owed_lanes(v, seed):
    """Each section starts from an empty event FIFO and draws its documents from its own
    generator, so that it can be replayed alone."""
    v.drain()
    v.source_mode(0, 0)
    v.sink_mode(SINK_READY)
    v.document(b"<a y='0' x='1' x='2'/>")
    v.document(OWED_ERROR_DOCUMENT)
    v.drain()

    v.sink_mode(SINK_RANDOM, 30)
    owed_section(v, random.Random(seed * 100), OWED_END_MIX, RANDOM_DOCUMENTS, OWED_END_WEIGHTS)
    for high, period in STALL_PATTERNS:
        if period % 2 == seed % 2:
            continue
        count = LONG_STALL_DOCUMENTS if period - high >= 5 else SHORT_STALL_DOCUMENTS
        v.sink_mode(SINK_PATTERN, high | period << 8)
        owed_section(v, random.Random(seed * 100 + period * 10 + high), OWED_END_MIX, count, OWED_END_WEIGHTS)

    v.sink_mode(SINK_PATTERN, 1 | 9 << 8)
    owed_section(v, random.Random(OWED_ERROR_DRAWS[seed]), OWED_ERROR_MIX, 150, OWED_ERROR_WEIGHTS)


def back_to_back(v, data, count, lead=None):
    v.drain(16)
    first = len(v.beats)
    if lead is not None:
        v.document(lead, latency=True)
    for _ in range(count):
        v.document(data, latency=True)
    v.latency_group(first)


# Each document's last token pairs with no token behind it, or closes an empty-element tag
# that declared namespaces, as the last shapes do.
LAST_TOKEN_SHAPES = (b"<r><a/></r>", b"<r>tt<a/></r>", b"<r><b/><a/></r>", b"<r><a/>t</r>")
DECLARING_LAST_TOKENS = (b"<r xmlns:p='urn:o'><a xmlns:p='urn:p'/></r>",
                         b"<r xmlns:p='urn:o' xmlns:q='urn:q'><p:a xmlns:p='urn:p' xmlns:q='urn:s' p:x='1'/></r>")


def last_token_splits(v):
    for shape in LAST_TOKEN_SHAPES:
        v.document(shape)
        for spaces in range(32):
            back_to_back(v, b" " * spaces + shape, 6)
    pair = b"<a x='1' x='2'/>"
    v.document(pair)
    back_to_back(v, pair, 6)
    for shape in DECLARING_LAST_TOKENS:
        v.document(shape)
        for spaces in (0, 11, 22):
            back_to_back(v, b" " * spaces + shape, 6)
    v.latency_check()


# Documents of three events a beat or more, which the two-event port carries more slowly than
# the input takes them. The tags must still meet the limit, so any wait shows as held cycles.
BACKLOG_SHAPES = (b"<a/>\n", b"</a>", b"<a>", b"<a></b>t")

# Sixteen elements left open after an end tag, ahead of short documents. The ERROR of an element
# left open gives the document an odd number of events, so its DOC_END takes a beat of its own
# and the tags behind it must be held one cycle longer than without that ERROR.
UNCLOSED_DEEP = b"<d>" * 17 + b"</d><x/>"


def event_backlog(v):
    for shape in BACKLOG_SHAPES:
        v.document(shape)
        for count in (4, 16, 40):
            back_to_back(v, shape, count)

    # ERROR of the open elements ahead of the backlog
    v.document(UNCLOSED_DEEP)
    for count in (4, 16):
        back_to_back(v, BACKLOG_SHAPES[0], count, lead=UNCLOSED_DEEP)
    v.latency_check()


# Prefixed attributes whose value ends beside their tag's close, with the prefix bound and no
# declaration in the slot to owe holes: xml:, which every document binds, in a document's last
# token, and a prefix declared further out right after a restore. The held cycles of four
# documents back to back are compared with the listed holds as well.
def resolved_attributes(v):
    for name, data in cases("resolved_attributes"):
        v.document(data)
        if name.startswith("declared_"):
            back_to_back(v, data, 1)
            continue
        for count in (4, 40):
            back_to_back(v, data, count)
        measured_run(v, data, 4)
    v.latency_check()


# Empty-element tags whose last declaration rebinds a prefix in the cycle before their close,
# at every offset in the window. Each document goes once untimed, so that its names are
# known, and again from an idle input, with white space behind it as a document of its own
# so that the held cycles of its last window show.
def shadowing_empty_tags(v):
    for _, data in cases("shadowing_empty_tags"):
        for spaces in range(32):
            padded = b" " * spaces + data
            v.document(padded)
            v.drain(40)
            first = len(v.beats)
            v.document(padded, latency=True)
            v.document(filler(320))
            v.latency_group(first)
            v.drain(40)
            v.op(OP_HOLDS, first, listed_holds(v.records[first:]))
    v.latency_check()


# The restores in front of qty fall in the second beat, and the source stops for 20 cycles
# before the third. The port must stay closed for them, or the START of qty counts them.
def paused_restores(v):
    for _, data in cases("paused_restores"):
        v.document(data)
        v.drain(40)
        first = len(v.beats)
        v.document(data, latency=True, pauses={2: source_stop(20)})
        v.document(filler(320))
        v.latency_group(first)
        v.drain(40)
        v.op(OP_HOLDS, first, listed_holds(v.records[first:]))
    v.latency_check()


def measured_run(v, data, count):
    """count copies back to back, then white space as a document of its own so that the
    held cycles of the last copy show."""
    v.drain(40)
    first = len(v.beats)
    for _ in range(count):
        v.document(data, latency=True)
    v.document(filler(320))
    v.drain(40)
    v.op(OP_HOLDS, first, listed_holds(v.records[first:]))


def document_counts(v):
    """Each pair owes its DOC_END to the cycle in which the empty beat after it places its
    own, and DOCUMENTS must count both."""
    v.document(b"<a x='1' x='2'/>")
    v.documents_mark()
    for _ in range(4):
        v.document(b"<a x='1' x='2'/>")
        v.document(b"")
    v.documents_growth(8)


def reset_errors(v):
    v.apb_write(REG_IRQ_ENABLE, 1 << km.ERR_MISMATCH)

    # resets 0.1 ns to 4.5 pclk cycles after the DOC_END, in quarter cycles, then 12 cycles
    for quarter in list(range(19)) + [48]:
        v.document(b"<a></b>")
        v.reset_after_end(100 + quarter * PCLK_PS // 4)


# replay of written files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def check(folder, name, revision=None):
    """Runs the model again over the beats as written, with the plan's flushes and
    resets, and compares its events with the events file. The model's revision is the
    one that wrote the file unless one is given."""
    plan = read_hex(os.path.join(folder, name + ".plan.hex"))
    if revision is None:
        with open(os.path.join(folder, name + ".plan.hex")) as handle:
            match = re.search(r"--revision (\w+)", handle.readline())
        revision = match.group(1) if match else "base"
    beats = read_hex(os.path.join(folder, name + ".beats.hex"))
    events = read_hex(os.path.join(folder, name + ".events.hex"))
    beat_total, event_total = (plan[0] >> 32) & 0xFFFFFF, plan[0] & 0xFFFFFFFF
    assert len(beats) == beat_total + 1 and len(events) == event_total + 1, name
    flushes = {}
    limit = 0
    for index, word in enumerate(plan):
        code, a, b = word >> 56, (word >> 32) & 0xFFFFFF, word & 0xFFFFFFFF
        if code == OP_SEND:
            limit = b
        elif code in (OP_FLUSH, OP_REGISTERS, OP_CORE_RESET_FLUSH, OP_APB_RESET_FLUSH):
            flushes[limit] = flushes.get(limit, 0) + 1
        elif (code in (OP_CORE_RESET, OP_APB_RESET, OP_BOTH_RESET) and
              a in (AT_FLUSH, AT_LATE_FLUSH)):
            stop = plan[index + 2] & 0xFFFFFFFF
            flushes[stop] = flushes.get(stop, 0) + 1
    engine = None
    segment = None
    replayed = []
    for index, word in enumerate(beats[:-1]):
        ctrl, keep, data = word >> 288, (word >> 256) & 0xFFFFFFFF, word & ((1 << 256) - 1)
        if ctrl >> 16 != segment:
            segment = ctrl >> 16
            engine = km.Engine(revision=revision)
        for _ in range(flushes.get(index, 0)):
            engine.request_flush()
        raw = data.to_bytes(32, "little")
        for event in engine.beat(raw, keep, bool(ctrl & CTRL_LAST)):
            replayed.append((segment << 96) | (index << 64) | event)
    written = events[:-1]
    for n, (want, got) in enumerate(zip(written, replayed)):
        if want != got:
            raise SystemExit("%s: event %d differs on replay: %032x, %032x" % (name, n, want, got))
    if len(written) != len(replayed):
        raise SystemExit("%s: %d events written, %d on replay" % (name, len(written), len(replayed)))
    return len(written)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    parser.add_argument("--check", action="store_true",
                        help="replay the files in --out through the model instead of writing them")
    parser.add_argument("--revision", choices=km.REVISIONS,
                        help="the model's revision, base by default; eco also adds the reserved-prefix "
                             "cases. With --check, replay under it and not the one that wrote each file")
    parser.add_argument("--reserved", action="store_true",
                        help="add the reserved-prefix cases to the directed run of the base as well")
    arguments = parser.parse_args()
    if arguments.check:
        for name in sorted(n[:-len(".plan.hex")] for n in os.listdir(arguments.out)
                           if n.endswith(".plan.hex")):
            print("%-16s %6d events agree" % (name, check(arguments.out, name, arguments.revision)))
        return
    os.makedirs(arguments.out, exist_ok=True)
    Vectors.revision = arguments.revision or "base"
    build_workload(arguments.out)
    build_directed(arguments.out, Vectors.revision == "eco" or arguments.reserved)
    build_errors(arguments.out)
    build_flush(arguments.out)
    build_reset(arguments.out, "reset_core", OP_CORE_RESET)
    build_reset(arguments.out, "reset_apb", OP_APB_RESET)
    build_reset(arguments.out, "reset_both", OP_BOTH_RESET)
    build_apb(arguments.out)
    for seed in (1, 2):
        build_random(arguments.out, "backpressure", seed, True)
        build_random(arguments.out, "random", seed, False)
    build_restores(arguments.out)
    build_resends(arguments.out)


if __name__ == "__main__":
    main()
