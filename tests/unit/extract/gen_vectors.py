#!/usr/bin/env python3
"""Classified windows and expected extractor slots from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import karnali_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "unit_extract")

# slot_t fields, most significant first
SLOT_FIELDS = [
    ("valid", 1), ("lookup", 1), ("kind", 2), ("prefix", 1), ("first", 1), ("long_name", 1),
    ("xml_uri", 1), ("xmlns_uri", 1), ("key", 256), ("length", 6), ("set_index", 8),
    ("signature", 24), ("pre", 11), ("post", 11), ("errors", 16), ("window_first", 1),
    ("window_bytes", 6), ("document_end", 1), ("unclosed_state", 1),
]
SLOT_BITS = sum(width for _, width in SLOT_FIELDS)
LOOKUP_FIELDS = {"kind", "prefix", "first", "long_name", "xml_uri", "xmlns_uri"}
KEY_FIELDS = {"key", "length", "set_index", "signature"}

WINDOW_DIGITS = 109
SLOT_DIGITS = 182
STACK = 16
ATTRIBUTES = 16


class RecordingTokenizer(model.Tokenizer):
    """Notes the positions where a declaration value ends, empty or not: the
    model keeps a value run only for a declaration and drops it at the value end."""

    @property
    def value_run(self):
        return self.__dict__.get("_value_run")

    @value_run.setter
    def value_run(self, run):
        if run is None and self.__dict__.get("_value_run") is not None and self.__dict__.get("scanning"):
            self.decl_ends.add(self.position)
        self.__dict__["_value_run"] = run

    def scan(self, data):
        self.decl_ends = set()
        self.scanning = True
        try:
            return super().scan(data)
        finally:
            self.scanning = False


class HoleTracker:
    """Holes owed after tag closes of an element with N > 0 declarations among its
    first 16 attributes: N + 1 after its end tag, for the 16 innermost such open
    elements, and N + 2 after an empty-element tag."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.depth = 0
        self.decls = 0
        self.attrs = 0
        self.stack = []
        self.text = 0

    def slot_text(self, pre, post):
        """Character data since the last tag close, as the checker's pending count, which
        the extractor keeps up to 511."""
        if post.close != model.CLOSE_NONE:
            self.text = post.text
        elif pre.close != model.CLOSE_NONE:
            self.text = pre.text + post.text
        else:
            self.text = min(self.text + pre.text + post.text, 511)

    def region(self, vend, declared, close):
        owed = 0
        if vend and self.attrs != ATTRIBUTES:
            self.attrs += 1
            if declared:
                self.decls += 1
        if close == model.CLOSE_START:
            if self.decls:
                self.stack.append(((self.depth + 1) % 512, self.decls))
                del self.stack[:-STACK]
            self.depth = (self.depth + 1) % 512
        elif close == model.CLOSE_EMPTY:
            if self.decls:
                owed += self.decls + 2
        elif close == model.CLOSE_END:
            if self.stack and self.stack[-1][0] == self.depth:
                owed += self.stack.pop()[1] + 1
            if self.depth:
                self.depth -= 1
        if close != model.CLOSE_NONE:
            self.decls = 0
            self.attrs = 0
        return owed


class ResendTracker:
    """Prefix signatures of the open tag's prefixed attributes among its first 16, by
    position. The local part of xmlns:p counts those equal to p's, and the lookup of the
    declaration's value brings that many re-sent ATTR events. Both regions take the prefix
    from before the slot's own lookup, as the extractor does."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.attrs = 0
        self.entries = {}
        self.prefix = None
        self.count = 0

    def region(self, marks, prefix):
        if any(mark.vend for mark in marks) and self.attrs != ATTRIBUTES:
            if first_vend_prefixed(marks) and prefix is not None:
                self.entries[self.attrs] = prefix
            self.attrs += 1
        if any(mark.close != model.CLOSE_NONE for mark in marks):
            self.attrs = 0
            self.entries = {}

    def slot(self, slot, document_end):
        item = slot.lookup
        resent = 0
        if item is not None and item.kind == model.K_VALUE and any(mark.vend for mark in slot.post):
            resent = self.count
        prefix = self.prefix
        if item is not None and item.kind == model.K_ATTR:
            signature = None if item.long else model.key_hash(*model.name_key(item.text))[1]
            if item.first:
                self.prefix = signature if item.prefix else None
                self.count = 0
            elif not item.prefix:
                self.count = sum(1 for entry in self.entries.values() if entry == signature)
        self.region(slot.pre, prefix)
        self.region(slot.post, prefix)
        if document_end:
            self.reset()
        return resent


def split_slot(pre, pre_declared, post, post_declared):
    """Whether the checker takes the slot in two operations, which the extractor pays with a
    hole: the end of an empty namespace value with other marks beside it."""
    pre_work = pre.vend or pre.close != model.CLOSE_NONE
    post_work = post.vend or post.close != model.CLOSE_NONE
    return (pre.vend and pre_declared and post_work) or (post.vend and post_declared and pre_work)


def crowded_slot(pre, pre_declared, post, post_declared, post_chardata, text):
    """Whether a document's last slot, taken whole with the TEXT of the character data after
    it, has four events besides its ERROR, so that its ERROR and DOC_END take a second cycle,
    which the extractor pays with a hole."""
    events = (int(pre.vend and not pre_declared) + int(pre.close != model.CLOSE_NONE) +
              int(pre.close != model.CLOSE_NONE and text >= 256) + int(post.vend and not post_declared) +
              int(post_chardata))
    return post.close != model.CLOSE_NONE and events >= 3


def first_vend_prefixed(marks):
    for mark in marks:
        if mark.vend:
            return mark.prefixed
    return False


def region_bits(region):
    return ((int(region.vend) << 10) | (int(region.empty_value) << 9) | (region.close << 7) |
            (region.text & 0x7F))


def first_vend_declared(marks, decl_ends):
    for mark in marks:
        if mark.vend:
            return mark.position in decl_ends
    return False


def pack(fields):
    word = 0
    for name, width in SLOT_FIELDS:
        value = fields[name]
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return word


def window_word(record, data, slots):
    states = record["states"] + [model.TEXT] * (model.WINDOW - len(record["states"]))
    errors = record["errors"] + [False] * (model.WINDOW - len(record["errors"]))
    word = slots
    word = (word << 4) | record["prev_state"]
    word = (word << 1) | int(record["legal"])
    word = (word << 1) | int(record["last"])
    word = (word << 6) | len(record["data"])
    word = (word << 32) | sum(int(error) << i for i, error in enumerate(errors))
    word = (word << 128) | sum(state << (4 * i) for i, state in enumerate(states))
    word = (word << 256) | int.from_bytes(data, "little")
    return word


def slot_words(record, window_index, decl_ends, tracker, resends):
    slots = record["slots"]
    final_state = record["states"][-1] if record["states"] else record["prev_state"]
    words = []
    for index, slot in enumerate(slots):
        last_slot = index == len(slots) - 1
        pre, post = slot.regions()
        item = slot.lookup
        fields = {name: 0 for name, _ in SLOT_FIELDS}
        care = {name: True for name, _ in SLOT_FIELDS}
        fields["valid"] = 1
        fields["lookup"] = int(item is not None)
        if item is not None:
            fields["kind"] = item.kind
            fields["prefix"] = int(item.prefix)
            fields["first"] = int(item.first)
            fields["long_name"] = int(item.long)
            fields["xml_uri"] = int(item.xml_uri)
            fields["xmlns_uri"] = int(item.xmlns_uri)
            if not item.long:
                key, length = model.name_key(item.text)
                set_index, signature = model.key_hash(key, length)
                fields["key"] = int.from_bytes(key, "little")
                fields["length"] = length
                fields["set_index"] = set_index
                fields["signature"] = signature
            else:
                for name in KEY_FIELDS:
                    care[name] = False
        else:
            for name in LOOKUP_FIELDS | KEY_FIELDS:
                care[name] = False
        fields["pre"] = region_bits(pre)
        fields["post"] = region_bits(post)
        errors = pre.errors | post.errors
        if not record["legal"] and index == 0:
            errors |= 1 << model.ERR_PROTOCOL
        fields["errors"] = errors
        fields["window_first"] = int(index == 0)
        fields["window_bytes"] = len(record["data"])
        document_end = record["last"] and last_slot
        fields["document_end"] = int(document_end)
        fields["unclosed_state"] = int(document_end and final_state != model.TEXT)

        pre_declared = first_vend_declared(slot.pre, decl_ends)
        post_declared = first_vend_declared(slot.post, decl_ends)
        opens = (model.CLOSE_START, model.CLOSE_EMPTY)
        pre_late = (pre.vend and first_vend_prefixed(slot.pre) and tracker.attrs != ATTRIBUTES and
                    (pre.close in opens or (pre.close == model.CLOSE_NONE and post.close in opens)))
        owed = tracker.region(pre.vend, pre_declared, pre.close)
        pre_owing = owed > 0
        split = split_slot(pre, pre_declared, post, post_declared)
        lead_alone = pre_owing and pre.close == model.CLOSE_END and post.close != model.CLOSE_NONE
        owed += int(split) + int(lead_alone)
        before = owed
        post_late = (post.vend and first_vend_prefixed(slot.post) and tracker.attrs != ATTRIBUTES and
                     post.close in opens)
        post_owed = tracker.region(post.vend, post_declared, post.close)
        owed += post_owed
        post_chardata = any(mark.text > 0 for mark in slot.post)
        crowded = document_end and crowded_slot(pre, pre_declared, post, post_declared, post_chardata,
                                                tracker.text)
        # A prefixed attribute's late check holds a document's last ERROR as a crowded slot does.
        late = document_end and not pre_owing and post_owed == 0 and (pre_late or post_late)
        owed += int(crowded or late)
        tracker.slot_text(pre, post)
        if document_end:
            tracker.reset()
        resent = resends.slot(slot, document_end)

        mask = {name: ((1 << width) - 1) if care[name] else 0 for name, width in SLOT_FIELDS}
        # A slot holds the port for its holes when some come before its last close, with or
        # without a window behind it. Its re-sent events go in bits 7 to 11.
        word = (window_index << 12) | (resent << 7) | (int(before > 0) << 6) | owed
        word = (word << (2 * SLOT_BITS)) | (pack(mask) << SLOT_BITS) | pack(fields)
        words.append(word)
    return words


# beats

def full_keep():
    return (1 << model.WINDOW) - 1


def garbage(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def beats_of(document, rng, variation):
    """Beats of one document, now and then with an illegal beat put in, the last
    full window followed by an empty tlast beat, or an illegal last beat."""
    beats = []
    for data, keep, last in model.document_beats(document):
        data = bytes(data) + garbage(rng, model.WINDOW - len(data))
        beats.append((data, keep, last))
    if variation and rng.random() < 0.15:
        spot = rng.randrange(len(beats))
        keep = rng.randrange(full_keep())
        beats.insert(spot, (garbage(rng, model.WINDOW), keep, False))
    if variation and rng.random() < 0.1:
        data, keep, last = beats[-1]
        if keep == full_keep():
            beats[-1] = (data, keep, False)
            beats.append((garbage(rng, model.WINDOW), 0, True))
    if variation and rng.random() < 0.05:
        data, keep, last = beats[-1]
        beats[-1] = (data, 0b101 << rng.randrange(29), True)
    return beats


# documents

NAME_START = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ_"
NAME_REST = NAME_START + "0123456789.-"
NOISE = b"<>/=\"': \t\n!?-[]xmlns"
URIS = [model.XML_URI, model.XMLNS_URI, model.XML_URI[:-1], model.XMLNS_URI[:-1],
        model.XML_URI + b"/", model.XMLNS_URI + b"x", b"urn:a", b"http://example.org/ns"]


def random_name(rng):
    length = rng.choice([1, 1, 2, 3, 4, 5, 7, 12, rng.randrange(1, 40)])
    text = rng.choice(NAME_START) + "".join(rng.choice(NAME_REST) for _ in range(length - 1))
    if rng.random() < 0.03:
        text += "\u00e9"
    return text.encode("utf-8")


def random_qname(rng):
    if rng.random() < 0.25:
        return random_name(rng) + b":" + random_name(rng)
    return random_name(rng)


def random_value(rng, quote):
    choice = rng.random()
    if choice < 0.2:
        return rng.choice(URIS)
    if choice < 0.3:
        return b""
    length = rng.choice([1, 5, 29, 30, 31, 32, 33, 36, rng.randrange(1, 120)])
    alphabet = b"abcxyz0123456789 :/.#&<>" + (b"'" if quote == b'"' else b'"')
    return bytes(rng.choice(alphabet) for _ in range(length))


def random_attribute(rng):
    choice = rng.random()
    if choice < 0.2:
        name = b"xmlns"
    elif choice < 0.45:
        name = b"xmlns:" + random_name(rng)
    elif choice < 0.5:
        name = random_name(rng) + b":xmlns"
    else:
        name = random_qname(rng)
    quote = rng.choice([b'"', b"'"])
    equals = rng.choice([b"=", b"=", b"=", b" = ", b"\n="])
    return rng.choice([b" ", b"\n  ", b"\t"]) + name + equals + quote + random_value(rng, quote) + quote


def random_text(rng):
    length = rng.choice([1, 3, 10, 40, rng.randrange(1, 100)])
    return bytes(rng.choice(b"lorem ipsum &amp; 0123456789>\n") for _ in range(length))


def random_content(rng, depth):
    parts = []
    for _ in range(rng.randrange(0, 5 if depth < 6 else 1)):
        choice = rng.random()
        if choice < 0.4:
            parts.append(random_element(rng, depth + 1))
        elif choice < 0.65:
            parts.append(random_text(rng))
        elif choice < 0.75:
            parts.append(b"<![CDATA[" + random_text(rng) + rng.choice([b"", b"]", b"]]"]) + b"]]>")
        elif choice < 0.85:
            parts.append(b"<!--" + random_text(rng).replace(b"-", b"") + b"-->")
        elif choice < 0.92:
            parts.append(b"<?pi " + random_text(rng).replace(b"?", b"") + b"?>")
        else:
            parts.append(rng.choice([b" ", b"\n", b"\n  "]))
    return b"".join(parts)


def random_element(rng, depth=0):
    name = random_qname(rng)
    attributes = b"".join(random_attribute(rng) for _ in range(rng.choice([0, 0, 1, 2, 3, 6, 18])))
    if rng.random() < 0.3:
        return b"<" + name + attributes + rng.choice([b"/>", b" />"])
    end = rng.choice([b">", b" >", b"\n>"])
    return b"<" + name + attributes + b">" + random_content(rng, depth) + b"</" + name + end


def add_noise(rng, document):
    data = bytearray(document)
    for _ in range(rng.choice([0, 0, 0, 1, 3])):
        if not data:
            break
        spot = rng.randrange(len(data))
        if rng.random() < 0.5:
            data[spot] = rng.choice(NOISE)
        else:
            data.insert(spot, rng.choice(NOISE))
    return bytes(data)


def random_document(rng):
    prolog = rng.choice([b"", b"<?xml version='1.0'?>\n", b"<!-- head -->"])
    document = prolog + random_element(rng) + rng.choice([b"", b"\n"])
    return add_noise(rng, document)


def case_documents():
    documents = []
    for name in sorted(os.listdir(CASES)):
        with open(os.path.join(CASES, name), "rb") as handle:
            text = handle.read()
        for shift in range(model.WINDOW):
            documents.append(b" " * shift + text)
    return documents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_extract"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=400)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    documents = [(document, False) for document in case_documents()]
    documents += [(b"", False), (b"<a/>", False), (b"x" * 64, False)]
    documents += [(random_document(rng), True) for _ in range(args.random)]
    rng.shuffle(documents)
    # Short documents back to back bring more events than the event port carries, so the
    # port's model holds. They come last to leave the draws above as they were.
    for short in (b"<a/>\n", b"</a>\n", b"<a>\n", b"<a></b>t\n", b"<a/>", b"<a></a>\n", b"<a x='1'/>\n"):
        documents += [(short, False)] * 16

    engine = model.Engine()
    engine.tokenizer = RecordingTokenizer()
    tracker = HoleTracker()
    resends = ResendTracker()
    windows = []
    slots = []
    lookups = 0
    for document, variation in documents:
        for data, keep, last in beats_of(document, rng, variation or rng.random() < 0.3):
            engine.beat(data, keep, last)
            record = engine.windows[-1]
            index = len(windows)
            words = slot_words(record, index, engine.tokenizer.decl_ends, tracker, resends)
            windows.append(window_word(record, data, len(words)))
            slots.extend(words)
            lookups += record["lookups"]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "windows.hex"), "w") as handle:
        for word in windows:
            handle.write("%0*x\n" % (WINDOW_DIGITS, word))
    with open(os.path.join(args.out, "slots.hex"), "w") as handle:
        for word in slots:
            handle.write("%0*x\n" % (SLOT_DIGITS, word))
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("%d %d %d\n" % (len(windows), len(slots), SLOT_BITS))
    print("%d documents, %d windows, %d slots, %d lookups" % (len(documents), len(windows), len(slots), lookups))


if __name__ == "__main__":
    main()
