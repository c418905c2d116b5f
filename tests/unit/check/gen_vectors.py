#!/usr/bin/env python3
"""Token and event vectors for the kx_check unit bench, taken from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import karnali_model as km  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "unit_check")
ENGINE_ID = 0x5A
revision = "base"


class RecordingChecker(km.Checker):
    """The model's checker, counting the holes that the extractor owes after each slot: N + 1
    after an end tag or empty-element tag whose element declared N > 0 namespaces, and one for
    a slot with an empty namespace value's end beside other marks or with such an end tag
    before another close."""

    def new_document(self):
        self.open_declarations = []
        self.slot_holes = 0
        super().new_document()

    def slot(self, slot, document_end=False, protocol_error=False):
        self.region_holes = []
        self.region_declared = []
        events = super().slot(slot, document_end, protocol_error)
        pre, post = slot.regions()
        pre_work = pre.vend or pre.close != km.CLOSE_NONE
        post_work = post.vend or post.close != km.CLOSE_NONE
        if (pre.vend and self.region_declared[0] and post_work) or \
                (post.vend and self.region_declared[1] and pre_work):
            self.slot_holes += 1
        if pre.close == km.CLOSE_END and self.region_holes[0] and post.close != km.CLOSE_NONE:
            self.slot_holes += 1
        return events

    def mark(self, mark, events):
        holes = self.slot_holes
        self.declared_here = False
        errors = super().mark(mark, events)
        self.region_holes.append(self.slot_holes - holes)
        self.region_declared.append(self.declared_here)
        return errors

    def clear_tag(self):
        super().clear_tag()
        self.declarations = 0

    def attribute_end(self, mark, events):
        attr = self.attr
        if attr is not None and attr["name"][2] is not None:
            has_prefix, prefix, local = attr["name"]
            if (has_prefix and prefix == self.constants["xmlns"]) or \
                    (not has_prefix and local == self.constants["xmlns"]):
                self.declarations += 1
                self.declared_here = True
        return super().attribute_end(mark, events)

    def start_close(self, empty, events):
        named = self.elem is not None and self.elem[2] is not None
        count = self.declarations
        errors = super().start_close(empty, events)
        if named:
            if empty:
                self.owe(count)
            else:
                self.open_declarations.append(count)
        return errors

    def end_close(self, events):
        named = self.end_name is not None and self.end_name[2] is not None
        if named and self.depth > 0 and self.open_declarations:
            self.owe(self.open_declarations.pop())
        return super().end_close(events)

    def owe(self, count):
        if count > 0:
            self.slot_holes += count + 1


# token_t packing, most significant field first

def region_bits(region):
    return ((1 if region.vend else 0) << 10 | (1 if region.empty_value else 0) << 9 |
            (region.close & 3) << 7 | (region.text & 0x7F))


def token_bits(slot, errors, window_first, window_bytes, document_end, unclosed):
    pre, post = slot.regions()
    item = slot.lookup
    fields = [(1, 1)]
    if item is None:
        fields += [(0, 1), (0, 2), (0, 1), (0, 1), (0, 1), (0, 1), (0, 1), (0, 10), (0, 1), (0, 1)]
    else:
        fields += [(1, 1), (item.kind, 2), (item.prefix, 1), (item.first, 1), (item.long, 1),
                   (item.xml_uri, 1), (item.xmlns_uri, 1), (item.id, 10), (item.inserted, 1),
                   (item.full, 1)]
    fields += [(region_bits(pre), 11), (region_bits(post), 11), (errors, 16), (window_first, 1),
               (window_bytes, 6), (document_end, 1), (unclosed, 1)]
    value = 0
    for field_value, width in fields:
        value = (value << width) | (int(field_value) & ((1 << width) - 1))
    return value


class Stream:
    """Tokens with their owed holes and whether each must be taken whole, and the events the
    model expects, in order."""

    def __init__(self):
        self.tokens = []
        self.events = []
        self.documents = 0
        self.whole = False

    def slot(self, checker, slot, window_first, window_bytes, document_end, protocol, unclosed):
        pre, post = slot.regions()
        errors = pre.errors | post.errors | ((1 << km.ERR_PROTOCOL) if protocol else 0)
        checker.slot_holes = 0
        events = checker.slot(slot, document_end=document_end, protocol_error=protocol)
        self.tokens.append((token_bits(slot, errors, window_first, window_bytes, document_end,
                                       unclosed), checker.slot_holes, self.whole))
        self.events.extend(events)
        if document_end:
            self.documents += 1

    def write(self, path):
        with open(path + ".tokens", "w") as out:
            for bits, holes, whole in self.tokens:
                out.write("%017x %02x %d\n" % (bits, min(holes, 255), 1 if whole else 0))
        with open(path + ".events", "w") as out:
            for event in self.events:
                out.write("%016x\n" % event)


def make_engine():
    engine = km.Engine(ENGINE_ID, revision)
    engine.checker = RecordingChecker(engine.constants, ENGINE_ID, revision)
    return engine


def run_beats(stream, engine, beats):
    """Runs beats through the model engine and records every slot as a token."""
    for data, keep, last in beats:
        legal = km.beat_is_legal(keep, last)
        count = bin(keep).count("1") if legal else 0
        items = engine.tokenizer.scan(bytes(data[:count]))
        checker = engine.checker
        slots = km.make_slots(items, checker.window_index)
        for slot in slots:
            if slot.lookup is not None:
                item = slot.lookup
                if item.long:
                    item.id = km.noid()
                else:
                    item.id, item.inserted, item.full = engine.table.lookup(item.text)
        checker.document_bytes += count
        checker.tokenizer_state = engine.tokenizer.state
        unclosed = 1 if engine.tokenizer.state != km.TEXT else 0
        for index, slot in enumerate(slots):
            final = index == len(slots) - 1
            stream.slot(checker, slot, index == 0, count if index == 0 else 0, last and final,
                        (not legal) and index == 0, unclosed)
        checker.window_index += 1
        if last:
            engine.tokenizer.reset()
            checker.new_document()
            checker.engine_id = ENGINE_ID


def run_document(stream, engine, document):
    run_beats(stream, engine, km.document_beats(document))


# directed documents

def shadow_document(count):
    prefixes = ["p%d" % n for n in range(count)]
    outer = " ".join("xmlns:%s='urn:outer:%s'" % (p, p) for p in prefixes)
    inner = " ".join("xmlns:%s='urn:inner:%s'" % (p, p) for p in prefixes)
    again = " ".join("xmlns:%s='urn:again:%s'" % (p, p) for p in prefixes)
    names = "".join("<%s:n %s:a='1'/>" % (p, p) for p in prefixes)
    return ("<r %s><e %s><x/></e>%s<e %s/>%s<f %s></f>%s</r>" %
            (outer, inner, names, inner, names, again, names)).encode()


def attribute_documents():
    for count in (1, 3, 16, 17):
        attributes = " ".join("a%d='%d'" % (n, n) for n in range(count))
        yield ("<r><e %s><n/></e><e %s/><n/></r>" % (attributes, attributes)).encode()
    yield b"<r xmlns:p='urn:a'><e p:x='1' y='2' xmlns:p='urn:b' p:z='3' xmlns:q='urn:q' q:w='4'/></r>"
    yield b"<r><e p:x='1' p:y='2' xmlns:p='urn:p' xmlns:p='urn:p2'/></r>"


def depth_document(levels):
    return (b"<d>" * levels + b"<leaf x='1' xmlns:p='urn:deep'/>" + b"text" + b"</d>" * levels)


def bindings_document(count):
    declarations = " ".join("xmlns:b%d='urn:b%d'" % (n, n) for n in range(count))
    uses = "".join("<b%d:e/>" % n for n in range(count))
    return ("<r %s>%s</r>" % (declarations, uses)).encode()


def full_bindings_document():
    """All 32 bindings over two elements, used, shadowed and overflowed below them."""
    def declarations(numbers, stem):
        return " ".join("xmlns:b%d='urn:%s%d'" % (n, stem, n) for n in numbers)
    uses = "".join("<b%d:e/>" % n for n in range(32))
    again = "<b18:e/><b30:e/>"
    return ("<r %s><s %s>%s<t %s xmlns:x='urn:x'>%s<x:e/></t>%s</s></r>" %
            (declarations(range(16), "b"), declarations(range(16, 32), "b"), uses,
             declarations((18, 30), "again"), again, again)).encode()


def log_document(levels):
    opening = "".join("<e%d xmlns:p='urn:level%d' xmlns:q='urn:q%d'><p:x/>" % (n, n, n)
                      for n in range(levels))
    closing = "".join("<p:y/></e%d>" % n for n in reversed(range(levels)))
    return ("<r xmlns:p='urn:root'>%s%s<p:z/></r>" % (opening, closing)).encode()


def same_set_names(count):
    groups = {}
    n = 0
    while True:
        name = ("s%d" % n).encode()
        key, length = km.name_key(name)
        group = groups.setdefault(km.key_hash(key, length)[0], [])
        group.append(name)
        if len(group) >= count:
            return group
        n += 1


def table_full_documents():
    names = same_set_names(6)
    body = b"".join(b"<" + name + b"/>" for name in names)
    yield b"<r>" + body + b"</r>"
    yield b"<r xmlns:p='" + names[5] + b"'><p:a/><e xmlns='" + names[4] + b"'/></r>"


def at_window_end(snippet, tail=b""):
    """Pads with character data so that the snippet ends a 32-byte window, then adds the tail."""
    return b"<r>" + b"t" * ((-3 - len(snippet)) % 32) + snippet + tail + b"</r>"


def paired_documents():
    # push and push, three events in one token
    yield b"<r><a x='1'><b><c><d>t</d></c></b></a><a x='1'><b/></a></r>"
    # push and pop of the same element, and a mismatch between them
    yield b"<r><a x='1'>t</a><p:a xmlns:p='urn:p' p:x='1'>t</p:a><a x='1'>t</b></r>"
    # pop and push: an end tag closed after white space splits
    yield b"<r><a></a ><b></b><c x='1'></c ></r>"
    # empty element and push, empty element and pop, push and empty element
    yield b"<r><a x='1'/><b></b><c><e x='1'/></c><f x='1'><g/></f></r>"
    # an empty element that declared keeps its own scope
    yield b"<r xmlns:p='urn:a'><a xmlns:p='urn:b'/><p:b/></r>"
    # two attributes in one token, duplicated and not
    yield at_window_end(b"<e a='1' b='2'>", b"text</e>")
    yield at_window_end(b"<e a='1' a='2'>", b"text</e>")
    yield at_window_end(b"<e p:a='1' b='2'/>", b"<n/>")
    # a declaration beside its start tag, shadowing and forwarded
    yield at_window_end(b"<p:e xmlns:p='urn:d'>", b"<p:n/></p:e>")
    yield b"<r xmlns:p='urn:a'>" + at_window_end(b"<p:e xmlns:p='urn:b'>", b"<p:n/></p:e>")[3:]
    # leading and following closes with different prefixes, and a late check
    yield b"<r xmlns:p='urn:p'><p:a p:x='1' p:y='2'/><b></b><p:c q:x='1'/><d></d></r>"


def colon_documents():
    yield b"<a b='1' c='2' xmlns:p='u'><r/></a>"
    yield b"<a b:='1'/>"
    yield b"<a xmlns:='u'/>"
    yield b"<a b: ='1'/>"
    yield b"<a c='2' b:='1'/>"
    yield b"<a b:='1' c='2'/>"
    # the colon attribute first or second of a pair, at every offset in the window
    for count in range(41):
        yield b"<r>" + b"t" * count + b"<a c='2' b:='1'/></r>"
        yield b"<r>" + b"t" * count + b"<a c='2' xmlns:='u'/></r>"
        yield b"<r>" + b"t" * count + b"<a b:='1' c='2'/></r>"
        yield b"<r>" + b"t" * count + b"<a d='3' b:='1' xmlns:='u' c='2'/></r>"

def shadowing_documents():
    """Elements whose close follows a shadowing declaration at once, as empty-element tags and
    as start tags paired with their end tags, and a root that shadows nothing."""
    def declarations(prefixes, uri):
        return "".join(" xmlns%s='%s'" % (":" + p if p else "", uri) for p in prefixes)

    def root(prefixes, body, tail="<c/><c/><c/>"):
        return ("<r%s>%s%s</r>" % (declarations(prefixes, "u"), body, tail)).encode()

    one = declarations(["s"], "u")
    two = declarations(["s", "t"], "u")
    yield b"<r xmlns='urn:a'><b xmlns=''/><b xmlns=''/><b xmlns=''/><c/></r>"
    yield b"<r xmlns='urn:a'>" + b"<b xmlns=''></b>" * 4 + b"<c/></r>"
    yield root(["s"], ("<k%s/>" % one) * 8)
    yield root(["s"], ("<k%s />" % one) * 3)
    yield root(["s"], ("<k%s></k>" % one) * 8)
    yield root(["s"], ("<k%s z='1'/>" % one) * 3)
    yield root(["s", "t"], ("<k%s/>" % two) * 3 + ("<k%s></k>" % two) * 3)
    yield root(["s"], "<k xmlns:n='h'%s/><k%s xmlns:n='h'/>" % (one, one))
    yield root(["s"], "<s:k xmlns:s='w'/><s:k xmlns:s='w'></s:k>", "<s:c/><s:c/>")
    yield root(["p%d" % n for n in range(16)], "<k%s/>" % declarations(["p%d" % n for n in range(16)], "u"))
    yield (b"<id xmlns:s='u'><k xmlns:s='u'/><q xmlns:s='u'><x xmlns:s='u'/>"
           b"<b xmlns:n1='h' xmlns:n2='h'/></q></id>")
    yield root([], ("<k%s/>" % one) * 3)
    # an empty default declaration right before a tag, and end tags of shadowing elements
    # closed after white space before another close
    yield b"<r xmlns='urn:a'>" + b"<x xmlns=''><a></a></x>" * 4 + b"<c/></r>"
    yield root(["s"], "<a><b%s></b ><c></c></a>" % one * 3 + "<a><b%s></b ></a>" % one * 3)

def whole_documents():
    """Legal documents whose tokens the first stage takes whole, the one that ends the
    document included."""
    # an end tag closed after white space, before a tag in the same window and at its end
    yield b"<r><x>" + b"t" * 14 + b"</x  ><a/><a/></r>"
    yield b"<r>" + b"<x></x ><x></x >" * 4 + b"<y/></r>"
    yield b"<r><x xmlns:p='urn:p'><p:y/></x ><a></a><x xmlns='urn:d'></x\n><y></y></r>"
    yield at_window_end(b"<x></x ><a/>", b"<b/>")
    yield at_window_end(b"<x xmlns:p='urn:p'><p:y/></x ><a/>", b"<b/>")
    # four events before the ERROR: two attributes, the long text and the start tag
    for count in (261, 296):
        yield b"<k>" + b"y" * count + b"<record b='1' t='2'/><n/></k>"
    # long text before a leading close
    yield b"<r><a>" + b"t" * 300 + b"<a x='1'><b></b></a>" + b"t" * 280 + b"</a ><b/></r>"
    # two end tags in one token: after pushes, after a pop, in a chain, after a double push,
    # with text between, at a window's end, and one whose element declared
    yield b"<r>" + b"<a><b></b ></a>" * 4 + b"<y/></r>"
    yield b"<r><a><b><c></c></b ></a><a><b><c><d></d ></c></b ></a><y/></r>"
    yield b"<r>" + b"<a><b><c></c ></b ></a>" * 3 + b"<a x='1'><b></b ></a><y/></r>"
    yield b"<r><a><b>t</b >\n  </a><y/></r>"
    yield at_window_end(b"<a><b><c></c ></b ></a >", b"<y/>")
    yield b"<r xmlns:p='urn:p'><a xmlns:p='urn:a'><b xmlns:p='urn:b'></b ></a><p:y/></r>"
    # a prefixed attribute and a leading close of a third prefix
    yield (b"<r xmlns:p='urn:p' xmlns:q='urn:q'>" + b"<p:a q:x='1'><b></b></p:a>" * 3 +
           b"<p:a q:x='1'/><b/><q:a p:x='1' q:y='2'><b></b></q:a><y/></r>")
    # pairs at the stack's last levels: two levels up from 254, one up from 255, a leading
    # end tag at 256
    yield b"<d>" * 254 + b"<e x='1'><f></f></e><e x='1'></e>" + b"</d>" * 254
    yield b"<d>" * 255 + b"<e x='1'></e><e x='1'/><g/><a></a ><b></b><a></a ><b/>" + b"</d>" * 255
    yield b"<d>" * 254 + b"<a><b></b ></a>" + b"</d>" * 254
    # short documents back to back, whose last tokens pair whether or not the next one waits
    for _ in range(8):
        yield b"<r><a/></r>\n"
    for document in (b"<r><a/></r>", b"<r>tt<a/></r>", b"<r><b/><a/></r>", b"<r><a/>t</r>", b"<a x='1' y='2'/>",
                     b"<r><a x='1'/></r>\n", b"<r x='1' y='2'/>\n", b"<r><b></b ></r>"):
        for _ in range(4):
            yield document


def whole(stream):
    """The documents above, and one in which an empty-element tag after an end tag pairs at
    depth 255 and must not free the scope of the element around it. They come after the
    random ones, so that the random choices of the bench meet the earlier tokens as before."""
    engine = make_engine()
    stream.whole = True
    for document in whole_documents():
        run_document(stream, engine, document)
    stream.whole = False
    head = b"<r xmlns:p='urn:a'>" + b"<d>" * 252 + b"<e xmlns:p='urn:b'>"
    snippet = b"<x></x ><a/>"
    run_document(stream, engine, head + b"t" * ((-len(head) - len(snippet)) % 32) + snippet +
                 b"<p:z/></e><p:y/>" + b"</d>" * 252 + b"</r>")


def owed_lanes(stream, rng):
    """One-beat documents back to back whose last pair fills the lanes and owes its DOC_END
    (``<a x='1' x='2'/>``), or whose pair of four events owes its ERROR, mixed with short
    documents and empty tlast beats. Under a slow sink the owed event meets a FIFO whose
    credit was exactly met."""
    engine = make_engine()
    owing = [b"<a x='1' x='2'/>", b"<k>" + b"y" * 261 + b"<e b='1' b='2'/></k>"]
    others = [b"<a>", b"</a>", b"<a/>", b"x", b"<a/>\n", b"<a></b>t"]
    for _ in range(600):
        roll = rng.random()
        if roll < 0.45:
            run_document(stream, engine, owing[0] if rng.random() < 0.9 else owing[1])
        elif roll < 0.6:
            run_beats(stream, engine, [(b"", 0, True)])
        else:
            run_document(stream, engine, rng.choice(others))


def directed(stream):
    engine = make_engine()
    for name in sorted(os.listdir(CASES)):
        with open(os.path.join(CASES, name), "rb") as handle:
            run_document(stream, engine, handle.read())
    for count in (1, 4, 16):
        run_document(stream, engine, shadow_document(count))
    for document in attribute_documents():
        run_document(stream, engine, document)
    for _ in range(3):
        for document in paired_documents():
            run_document(stream, engine, document)
    for document in colon_documents():
        run_document(stream, engine, document)
    run_document(stream, engine, depth_document(300))
    run_document(stream, engine, bindings_document(33))
    run_document(stream, engine, full_bindings_document())
    run_document(stream, engine, log_document(40))
    for document in shadowing_documents():
        run_document(stream, engine, document)
    text = b"x" * 300
    run_document(stream, engine, b"<r>" + text + b"<a>" + text + b"</a>" + text + b"</r>" + text)
    run_document(stream, engine, b"")
    run_beats(stream, engine, [(b"<r><a>" + bytes(26), 0xF0FFFFFF, False),
                               (b"</a></r>", 0xFF, True)])
    run_beats(stream, engine, [(b"<r/>", 0xF, False), (b"<q>", 0x5, True)])
    table = make_engine()
    for document in table_full_documents():
        run_document(stream, table, document)


# random documents

class RandomDocument:
    PREFIXES = ["p", "q", "r", "s", "xml", "xmlns", "t0", "t1"]
    LOCALS = ["a", "b", "c", "item", "name", "id", "kind", "v", "lang", "x"]
    URIS = ["urn:a", "urn:b", "u", "http://www.w3.org/XML/1998/namespace",
            "http://www.w3.org/2000/xmlns/", "http://example.com/schemas/long/namespace/one",
            "http://example.com/schemas/long/namespace/two", ""]

    def __init__(self, rng):
        self.rng = rng
        self.out = []

    def name(self, prefixed):
        local = self.rng.choice(self.LOCALS)
        if prefixed:
            return self.rng.choice(["p", "q", "r", "s", "t0", "xml"]) + ":" + local
        return local

    def attributes(self):
        count = self.rng.choice([0, 0, 1, 1, 2, 3, 4, 6, 16, 17, 19])
        parts = []
        for _ in range(count):
            choice = self.rng.random()
            quote = self.rng.choice("'\"")
            if choice < 0.2:
                prefix = self.rng.choice(self.PREFIXES[:4] + ["xml", "xmlns"])
                parts.append("xmlns:%s=%s%s%s" % (prefix, quote, self.rng.choice(self.URIS), quote))
            elif choice < 0.28:
                parts.append("xmlns=%s%s%s" % (quote, self.rng.choice(self.URIS), quote))
            else:
                parts.append("%s=%s%d%s" % (self.name(self.rng.random() < 0.5), quote,
                                            self.rng.randrange(100), quote))
        return "".join(self.rng.choice([" ", "  ", "\n"]) + part for part in parts)

    def text(self):
        choice = self.rng.random()
        if choice < 0.5:
            return ""
        if choice < 0.75:
            return self.rng.choice(["\n  ", "x", "hello world", "1"])
        if choice < 0.85:
            return "t" * self.rng.choice([200, 255, 256, 300, 700])
        if choice < 0.9:
            return "<![CDATA[ a ]] > ]]>"
        if choice < 0.95:
            return "<!-- note -->"
        return "<?pi data?>"

    def element(self, depth):
        name = self.name(self.rng.random() < 0.3)
        head = "<" + name + self.attributes()
        if depth > 6 or self.rng.random() < 0.3:
            self.out.append(head + self.rng.choice(["/>", " />"]))
            return
        self.out.append(head + self.rng.choice([">", ">", " >"]))
        for _ in range(self.rng.randrange(4)):
            self.out.append(self.text())
            self.element(depth + 1)
        self.out.append(self.text())
        closing = name if self.rng.random() < 0.95 else self.name(self.rng.random() < 0.5)
        self.out.append("</" + closing + self.rng.choice([">", ">", " >"]))

    def build(self):
        self.out = [self.text()]
        self.element(0)
        self.out.append(self.text())
        data = bytearray("".join(self.out).encode())
        for _ in range(self.rng.choice([0, 0, 0, 1, 2, 4])):
            position = self.rng.randrange(len(data) + 1)
            edit = self.rng.random()
            if edit < 0.4 and position < len(data):
                del data[position]
            else:
                data[position:position] = self.rng.choice([b"<", b">", b"/", b"'", b":", b" ", b"</x>"])
        return bytes(data)


def random_documents(stream, rng, count):
    engine = make_engine()
    for _ in range(count):
        run_document(stream, engine, RandomDocument(rng).build())


# random slots straight into the checker, outside what the tokenizer makes

def random_slots(stream, rng, documents):
    engine = make_engine()
    checker = engine.checker
    constants = engine.constants
    ids = [constants["xml"], constants["xmlns"], constants["xml_uri"], constants["xmlns_uri"],
           constants["noid"], 1, 2, 3, 0x101, 0x202]
    for _ in range(documents):
        windows = rng.randrange(1, 12)
        for window in range(windows):
            last = window == windows - 1
            count = rng.randrange(0, 33) if last else 32
            slots = []
            for _ in range(rng.randrange(1, 6)):
                slot = km.Slot(checker.window_index)
                for marks in (slot.pre, slot.post):
                    if rng.random() < 0.6:
                        marks.append(km.Mark(0, vend=rng.random() < 0.3,
                                             empty_value=rng.random() < 0.2,
                                             close=rng.choice([0, 0, 1, 2, 3]),
                                             text=rng.choice([0, 0, 1, 5, -2, 40, 63]),
                                             errors=(1 << rng.randrange(16)) if rng.random() < 0.05 else 0))
                if rng.random() < 0.8:
                    item = km.Lookup(rng.randrange(4), rng.random() < 0.3, rng.random() < 0.7, b"n", 0)
                    item.id = rng.choice(ids)
                    item.long = rng.random() < 0.03
                    item.full = rng.random() < 0.03
                    item.xml_uri = item.kind == km.K_VALUE and rng.random() < 0.2
                    item.xmlns_uri = item.kind == km.K_VALUE and rng.random() < 0.1
                    slot.lookup = item
                slots.append(slot)
            checker.document_bytes += count
            unclosed = 1 if rng.random() < 0.2 else 0
            checker.tokenizer_state = km.TEXT if unclosed == 0 else km.SELEM
            for index, slot in enumerate(slots):
                final = index == len(slots) - 1
                stream.slot(checker, slot, index == 0, count if index == 0 else 0, last and final,
                            False, unclosed)
            checker.window_index += 1
        checker.new_document()
        checker.engine_id = ENGINE_ID


def main():
    global revision
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="path prefix for the .tokens and .events files")
    parser.add_argument("--revision", choices=km.REVISIONS, default="base")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--documents", type=int, default=400)
    parser.add_argument("--slot-documents", type=int, default=400)
    args = parser.parse_args()
    revision = args.revision
    rng = random.Random(args.seed)
    stream = Stream()
    directed(stream)
    random_documents(stream, rng, args.documents)
    random_slots(stream, rng, args.slot_documents)
    whole(stream)
    owed_lanes(stream, random.Random(args.seed + 100))
    stream.write(args.output)
    paced = Stream()
    engine = make_engine()
    for document in shadowing_documents():
        run_document(paced, engine, document)
    paced.write(args.output + "_paced")
    print("%d tokens, %d events, %d documents" % (len(stream.tokens), len(stream.events),
                                                  stream.documents))


if __name__ == "__main__":
    main()
