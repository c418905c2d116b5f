#!/usr/bin/env python3
"""Slot sequences and expected tokens for the kx_symtab bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import karnali_model as model  # noqa: E402

NAME_LETTERS = b"abcdefghijklmnopqrstuvwxyz_-.0123456789"


class Vectors:
    """The bench's input file, kept in step with one model SymbolTable."""

    def __init__(self, rng):
        self.rng = rng
        self.table = model.SymbolTable()
        self.lines = []
        self.lookups = 0
        self.inserts = 0
        self.fulls = 0

    def mode(self, hole_percent, min_delay, max_delay):
        self.lines.append("mode %d %d %d" % (hole_percent, min_delay, max_delay))

    def sweep(self):
        self.table.sweep()
        self.lines.append("sweep")

    def region(self):
        return self.rng.getrandbits(11)

    def emit(self, lookup, kind, prefix, first, long_name, xml_uri, xmlns_uri, key, length,
             set_index, signature, result, pre=None, post=None, errors=None,
             window_first=0, window_bytes=None, document_end=0, unclosed=0):
        rng = self.rng
        pre = self.region() if pre is None else pre
        post = self.region() if post is None else post
        errors = rng.getrandbits(16) if errors is None else errors
        window_bytes = rng.randrange(64) if window_bytes is None else window_bytes
        identifier, inserted, full = result
        fields = [lookup, kind, prefix, first, long_name, xml_uri, xmlns_uri]
        text = " ".join("%x" % value for value in fields)
        text += " %064x %x %x %x" % (int.from_bytes(key, "little"), length, set_index, signature)
        text += " %x %x %x %x %x %x %x" % (pre, post, errors, window_first, window_bytes,
                                           document_end, unclosed)
        text += " %x %x %x" % (identifier, inserted, full)
        self.lines.append("slot " + text)

    def lookup(self, text, kind=model.K_ELEM, prefix=None, first=None, **marks):
        """One lookup slot; returns the model's (id, inserted, full)."""
        rng = self.rng
        text = bytes(text)
        prefix = rng.getrandbits(1) if prefix is None else prefix
        first = rng.getrandbits(1) if first is None else first
        long_name = len(text) > model.NAME_BYTES and kind != model.K_VALUE
        xml_uri = kind == model.K_VALUE and text == model.XML_URI
        xmlns_uri = kind == model.K_VALUE and text == model.XMLNS_URI
        if long_name:
            # the table never looks at a long name's key, so we give it noise
            key = bytes(rng.getrandbits(8) for _ in range(model.NAME_BYTES))
            length = rng.randrange(64)
            set_index = rng.randrange(model.SETS)
            signature = rng.getrandbits(24)
            result = (model.noid(), False, False)
        else:
            key, length = model.name_key(text)
            set_index, signature = model.key_hash(key, length)
            result = self.table.lookup(text)
        self.lookups += 1
        self.inserts += int(result[1])
        self.fulls += int(result[2])
        self.emit(1, kind, prefix, first, int(long_name), int(xml_uri), int(xmlns_uri), key,
                  length, set_index, signature, result, **marks)
        return result

    def plain(self, **marks):
        """A slot without a lookup; its key fields are noise."""
        rng = self.rng
        key = bytes(rng.getrandbits(8) for _ in range(model.NAME_BYTES))
        self.emit(0, rng.randrange(4), rng.getrandbits(1), rng.getrandbits(1),
                  rng.getrandbits(1), 0, 0, key, rng.randrange(64), rng.randrange(model.SETS),
                  rng.getrandbits(24), (model.noid(), False, False), **marks)

    def document(self, engine, document):
        """Runs a document through the model engine on our table and emits its slots."""
        for data, keep, last in model.document_beats(document):
            engine.beat(data, keep, last)
            window = engine.windows[-1]
            slots = window["slots"]
            for index, slot in enumerate(slots):
                pre, post = slot.regions()
                final = index == len(slots) - 1
                marks = dict(pre=pack_region(pre), post=pack_region(post),
                             errors=(pre.errors | post.errors) & 0xFFFF,
                             window_first=int(index == 0), window_bytes=len(window["data"]),
                             document_end=int(last and final),
                             unclosed=int(last and final and engine.tokenizer.state != model.TEXT))
                item = slot.lookup
                if item is None:
                    self.plain(**marks)
                    continue
                self.item(item, marks)

    def item(self, item, marks):
        """A lookup the engine has already run on our table."""
        expected = (item.id, item.inserted, item.full)
        if item.long:
            key = bytes(self.rng.getrandbits(8) for _ in range(model.NAME_BYTES))
            length, set_index, signature = 0, 0, 0
        else:
            key, length = model.name_key(item.text)
            set_index, signature = model.key_hash(key, length)
        self.lookups += 1
        self.inserts += int(expected[1])
        self.fulls += int(expected[2])
        self.emit(1, item.kind, int(item.prefix), int(item.first), int(item.long),
                  int(item.xml_uri), int(item.xmlns_uri), key, length, set_index, signature,
                  expected, **marks)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def pack_region(region):
    return ((int(region.vend) << 10) | (int(region.empty_value) << 9) | (region.close << 7) |
            (region.text & 0x7F))


def random_name(rng, low=3, high=12):
    return bytes(rng.choice(NAME_LETTERS) for _ in range(rng.randint(low, high)))


def name_set(name):
    key, length = model.name_key(name)
    return model.key_hash(key, length)[0]


def names_in_set(rng, set_index, count, used, low=3, high=12):
    names = []
    while len(names) < count:
        name = random_name(rng, low, high)
        if name not in used and name_set(name) == set_index:
            used.add(name)
            names.append(name)
    return names


def twins(rng, count, used):
    """Names of one length, set and signature that differ only in their rows: flipping
    bit 0 of byte i and bit 7 of byte i + 5 leaves the hash as it was."""
    while True:
        base = bytearray(random_name(rng, 12, 20))
        family = []
        for mask in range(1 << 6):
            name = bytearray(base)
            for i in range(6):
                if (mask >> i) & 1:
                    name[i] ^= 0x01
                    name[i + 5] ^= 0x80
            family.append(bytes(name))
        if any(name in used for name in family):
            continue
        keys = {model.key_hash(*model.name_key(name)) for name in family}
        assert len(keys) == 1
        rng.shuffle(family)
        used.update(family[:count])
        return family[:count]


def back_to_back(vectors, rng, used, count):
    for _ in range(count):
        name = random_name(rng, 4, 16)
        while name in used:
            name = random_name(rng, 4, 16)
        used.add(name)
        vectors.lookup(name)


def fill_set(vectors, rng, used, set_index, extra):
    """Back-to-back misses in one set, past full, then the same names again."""
    names = names_in_set(rng, set_index, model.WAYS + extra, used)
    for name in names:
        vectors.lookup(name)
    for name in names:
        vectors.lookup(name)
    for name in reversed(names):
        vectors.lookup(name, kind=rng.randrange(3))


def repeats(vectors, rng, used, count):
    """Each new name again in the next slot, and again a few slots later."""
    recent = []
    for _ in range(count):
        name = random_name(rng)
        while name in used:
            name = random_name(rng)
        used.add(name)
        vectors.lookup(name)
        vectors.lookup(name)
        recent.append(name)
        if len(recent) > 3:
            vectors.lookup(recent[-3])
        if rng.random() < 0.3:
            vectors.plain()


def written_entry(vectors, rng, used):
    """A miss written in the slot right after a later lookup of its set or name was
    read: that lookup must find it among the pending inserts, not in the macros."""
    for _ in range(4):
        names = names_in_set(rng, rng.randrange(model.SETS), 2, used)
        for _ in range(8):
            vectors.plain()
        vectors.lookup(names[0])
        vectors.plain()
        vectors.lookup(names[1])
        vectors.plain()
        for _ in range(8):
            vectors.plain()
        name = random_name(rng)
        while name in used:
            name = random_name(rng)
        used.add(name)
        vectors.lookup(name)
        vectors.plain()
        vectors.lookup(name)
        vectors.plain()
        vectors.lookup(name)
        vectors.lookup(names[1])


def collisions(vectors, rng, used):
    """Names sharing a set with other signatures, and names differing only in their rows."""
    set_index = rng.randrange(model.SETS)
    names = names_in_set(rng, set_index, 3, used)
    family = twins(rng, model.WAYS + 2, used)
    for name in names[:2]:
        vectors.lookup(name)
    for name in family:
        vectors.lookup(name)
    for name in family + names:
        vectors.lookup(name)
    vectors.sweep()
    for name in family[:2] + names[:1] + family[2:]:
        vectors.lookup(name)
        vectors.lookup(name)

    # One row under two lengths: NUL bytes pad the row as the zero fill does, and
    # lengths 3 and 9 hash to one set, so only length and signature tell them apart.
    for short_length, long_length in ((3, 9), (8, 11)):
        short = random_name(rng, short_length, short_length)
        while short in used:
            short = random_name(rng, short_length, short_length)
        padded = short + bytes(long_length - short_length)
        used.update((short, padded))
        assert name_set(short) == name_set(padded)
        for name in (short, padded, short, padded):
            vectors.lookup(name)
            for _ in range(8):
                vectors.plain()
        for name in (short, padded + b"x", padded, short):
            vectors.lookup(name)


def pinned(vectors):
    ids = vectors.table.pinned_ids
    for label, text, kind in (("xml", model.XML_NAME, model.K_ELEM),
                              ("xmlns", model.XMLNS_NAME, model.K_ATTR),
                              ("xml", model.XML_NAME, model.K_ATTR),
                              ("xml_uri", model.XML_URI, model.K_VALUE),
                              ("xmlns_uri", model.XMLNS_URI, model.K_VALUE),
                              ("xmlns", model.XMLNS_NAME, model.K_END)):
        result = vectors.lookup(text, kind=kind)
        assert result == (ids[label], False, False), (label, result)


def long_names(vectors, rng, used):
    for _ in range(12):
        choice = rng.randrange(4)
        if choice == 0:
            vectors.lookup(random_name(rng, 33, 60), kind=rng.randrange(3))
        elif choice == 1:
            vectors.lookup(random_name(rng, 33, 80), kind=model.K_VALUE)
        elif choice == 2:
            vectors.lookup(random_name(rng, 32, 32), kind=rng.randrange(4))
        else:
            back_to_back(vectors, rng, used, 1)


def random_mix(vectors, rng, used, count):
    vocabulary = [random_name(rng) for _ in range(150)]
    values = [random_name(rng, 1, 50) for _ in range(40)]
    for _ in range(count):
        choice = rng.random()
        if choice < 0.45:
            vectors.lookup(rng.choice(vocabulary), kind=rng.randrange(3))
        elif choice < 0.6:
            vectors.lookup(rng.choice(values), kind=model.K_VALUE)
        elif choice < 0.75:
            back_to_back(vectors, rng, used, 1)
        elif choice < 0.8:
            vectors.lookup(random_name(rng, 33, 70), kind=rng.randrange(4))
        elif choice < 0.85:
            vectors.lookup(rng.choice([model.XML_NAME, model.XMLNS_NAME, model.XML_URI,
                                       model.XMLNS_URI]), kind=rng.randrange(4))
        else:
            vectors.plain()


def documents(rng):
    simple = (b'<?xml version="1.0"?>\n<root xmlns="urn:a" xmlns:p="urn:b">'
              b'<p:item id="1" p:kind="x">text</p:item><item/>'
              b'<xml:space xml:lang="en"/></root>')
    spaces = (b'<a xmlns:x="http://www.w3.org/XML/1998/namespace" '
              b'xmlns:y="http://www.w3.org/2000/xmlns/"><x:b y:c="d"/>'
              b'<averyveryverylongelementnamethatgoespastthirtytwobytes/></a>')
    parts = [b"<doc>"]
    for n in range(30):
        tag = random_name(rng, 1, 10).replace(b"-", b"a").replace(b".", b"b")
        tag = b"e" + tag
        parts.append(b"<%s a%d='%d' b='v%s'>t</%s>" % (tag, n % 7, n, tag, tag))
    parts.append(b"</doc>")
    return [simple, spaces, b"".join(parts)]


def build(seed):
    rng = random.Random(seed)
    vectors = Vectors(rng)
    used = set()
    docs = documents(rng)

    # first document after reset
    vectors.mode(10, 1, 2)
    vectors.sweep()
    engine = model.Engine()
    engine.table = vectors.table
    vectors.document(engine, docs[0])
    pinned(vectors)

    # back-to-back misses at the slowest hole answer the queue allows
    vectors.mode(0, 3, 3)
    back_to_back(vectors, rng, used, 48)
    vectors.mode(0, 1, 1)
    back_to_back(vectors, rng, used, 24)
    vectors.mode(0, 2, 2)
    back_to_back(vectors, rng, used, 24)

    # sets filled past full: a plain set, pinned sets and the no-ID set
    for hole_percent, min_delay, max_delay in ((0, 3, 3), (0, 1, 2), (20, 1, 3)):
        vectors.mode(hole_percent, min_delay, max_delay)
        fill_set(vectors, rng, used, rng.randrange(model.SETS), 2)
        fill_set(vectors, rng, used, vectors.table.pinned_ids["xml"] & 0xFF, 1)
        fill_set(vectors, rng, used, model.SETS - 1, 1)
        repeats(vectors, rng, used, 12)

    # misses written just after a later lookup's read
    for min_delay, max_delay in ((3, 3), (1, 1)):
        vectors.mode(0, min_delay, max_delay)
        written_entry(vectors, rng, used)

    # names repeated right after their insert
    vectors.mode(0, 1, 2)
    repeats(vectors, rng, used, 30)
    vectors.mode(30, 1, 3)
    repeats(vectors, rng, used, 30)

    # set and row collisions, long names, pinned names
    for hole_percent in (0, 15):
        vectors.mode(hole_percent, 1, 3)
        collisions(vectors, rng, used)
        long_names(vectors, rng, used)
        pinned(vectors)

    # a flush between documents
    vectors.mode(10, 1, 2)
    vectors.sweep()
    engine = model.Engine()
    engine.table = vectors.table
    for document in docs:
        vectors.document(engine, document)
    vectors.sweep()
    vectors.document(engine, docs[1])
    pinned(vectors)

    # random mixes until many sets are full, then a flush and more
    for round_index in range(6):
        vectors.mode(rng.choice((0, 5, 20)), 1, rng.choice((2, 3)))
        random_mix(vectors, rng, used, 400)
        back_to_back(vectors, rng, used, 200)
    pinned(vectors)
    vectors.mode(0, 3, 3)
    back_to_back(vectors, rng, used, 300)
    vectors.sweep()
    vectors.mode(10, 1, 2)
    random_mix(vectors, rng, used, 600)
    vectors.document(engine, docs[2])
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ways", type=int, default=model.WAYS)
    args = parser.parse_args()
    model.WAYS = args.ways
    vectors = build(args.seed)
    vectors.write(args.output)
    print("%d lookups, %d inserts, %d full" % (vectors.lookups, vectors.inserts, vectors.fulls))


if __name__ == "__main__":
    main()
