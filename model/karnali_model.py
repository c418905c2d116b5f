"""Reference model of the Karnali-XP engine: AXI-Stream beats in, 64-bit events out."""

WAYS = 3
SETS = 256
NAME_BYTES = 32
WINDOW = 32
STACK_DEPTH = 256
BINDINGS = 32
LOG_ENTRIES = 64
ATTR_BUFFER = 16
TEXT_FIELD_MAX = 255

XML_NAME = b"xml"
XMLNS_NAME = b"xmlns"
XML_URI = b"http://www.w3.org/XML/1998/namespace"
XMLNS_URI = b"http://www.w3.org/2000/xmlns/"

# revisions: the frozen base and the reserved-prefix ECO
REVISIONS = ("base", "eco")

# classifier states
TEXT, LT, SELEM, SATTRS, ANAME, AEQ, DQ, SQ, ETAG, BANG, CMT0, CMT1, CMT, CDATA, PI0, PI = range(16)
STATE_NAMES = ["TEXT", "LT", "SELEM", "SATTRS", "ANAME", "AEQ", "DQ", "SQ", "ETAG",
               "BANG", "CMT0", "CMT1", "CMT", "CDATA", "PI0", "PI"]

# byte classes
MARKUP, ATTRIBUTE, CHARDATA, COMMENT, CDATA_CLASS = range(5)

# event types
EV_START, EV_END, EV_ATTR, EV_NSDECL, EV_TEXT, EV_DOC_END, EV_ERROR = 1, 2, 3, 4, 5, 6, 7

# error classes, bit positions
ERR_PROTOCOL = 0
ERR_SYNTAX = 1
ERR_MISMATCH = 2
ERR_UNDERFLOW = 3
ERR_UNCLOSED = 4
ERR_DUP_ATTR = 5
ERR_DUP_EXPANDED = 6
ERR_UNBOUND = 7
ERR_DEPTH = 8
ERR_ATTR_OVERFLOW = 9
ERR_TABLE_FULL = 10
ERR_LONG_NAME = 11
ERR_NS_OVERFLOW = 12
ERR_RESERVED = 13

# lookup kinds
K_ELEM, K_ATTR, K_END, K_VALUE = range(4)

WHITESPACE = (0x20, 0x09, 0x0A, 0x0D)
NOT_NAME = set(WHITESPACE) | {ord("/"), ord(">"), ord("="), ord('"'), ord("'"), ord("<"), ord(":")}

CDATA_OPEN_TAIL = b"<![CDATA"


def is_name_byte(byte):
    return byte not in NOT_NAME


# hash and keys

def rotl32(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF if amount else value


def key_hash(key, length):
    """Set index and 24-bit signature of a zero-filled 32-byte key."""
    assert len(key) == NAME_BYTES
    h = 0
    for i, byte in enumerate(key):
        h ^= rotl32(byte, 5 * i)
    h ^= (length * 0x9E3779B1) & 0xFFFFFFFF
    set_index = (h ^ (h >> 8) ^ (h >> 16) ^ (h >> 24)) & 0xFF
    signature = h & 0xFFFFFF
    return set_index, signature


def name_key(name):
    """Key and stored length of a name or value of 1 to 32 bytes, or of a folded long value."""
    if len(name) <= NAME_BYTES:
        return bytes(name) + bytes(NAME_BYTES - len(name)), len(name)
    return folded_key(name), NAME_BYTES


def folded_key(value):
    fold = [0] * 30
    for n, byte in enumerate(value):
        fold[n % 30] ^= byte
    return bytes([0xFF, len(value) & 0xFF] + fold)


def noid():
    return (WAYS - 1) * SETS + (SETS - 1)


# symbol table

class SymbolTable:
    def __init__(self):
        self.sweep()

    def sweep(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.pinned = [[False] * WAYS for _ in range(SETS)]
        self.length = [[0] * WAYS for _ in range(SETS)]
        self.signature = [[0] * WAYS for _ in range(SETS)]
        self.row = [[bytes(NAME_BYTES)] * WAYS for _ in range(SETS)]
        self.valid[SETS - 1][WAYS - 1] = True
        self.pinned[SETS - 1][WAYS - 1] = True
        self.pinned_ids = {}
        for label, text in (("xml", XML_NAME), ("xmlns", XMLNS_NAME),
                            ("xml_uri", XML_URI), ("xmlns_uri", XMLNS_URI)):
            result = self.lookup(text, pin=True)
            self.pinned_ids[label] = result[0]

    def lookup(self, name, pin=False):
        """Returns (id, inserted, full)."""
        key, length = name_key(name)
        set_index, signature = key_hash(key, length)
        for way in range(WAYS):
            if (self.valid[set_index][way] and self.length[set_index][way] == length
                    and self.signature[set_index][way] == signature
                    and self.row[set_index][way] == key):
                return way * SETS + set_index, False, False
        for way in range(WAYS):
            if not self.valid[set_index][way]:
                self.valid[set_index][way] = True
                self.pinned[set_index][way] = pin
                self.length[set_index][way] = length
                self.signature[set_index][way] = signature
                self.row[set_index][way] = key
                return way * SETS + set_index, True, False
        return noid(), False, True


def pinned_constants():
    table = SymbolTable()
    return dict(table.pinned_ids, noid=noid())


# classifier

def next_state(state, byte, back):
    """One byte's transition. back holds the earlier bytes of the document, newest last.
    Returns (state, syntax_error)."""
    p1 = back[-1] if len(back) >= 1 else None
    p2 = back[-2] if len(back) >= 2 else None
    p3 = back[-3] if len(back) >= 3 else None
    c = chr(byte)
    name = is_name_byte(byte)
    space = byte in WHITESPACE
    if state == TEXT:
        return (LT, False) if c == "<" else (TEXT, False)
    if state == LT:
        if c == "!":
            return BANG, False
        if c == "?":
            return PI0, False
        if c == "/":
            return ETAG, False
        if name:
            return SELEM, False
        if c == "<":
            return LT, True
        return TEXT, True
    if state in (SELEM, SATTRS):
        slash_error = p1 == ord("/") and c != ">"
        if c == ">":
            return TEXT, False
        if c == "<":
            return LT, True
        if c == '"':
            return DQ, True
        if c == "'":
            return SQ, True
        if c == "=":
            return SATTRS, True
        if c == "/" or space:
            return SATTRS, slash_error
        if c == ":" and (p1 is None or not is_name_byte(p1)):
            return state, True
        if state == SELEM:
            return SELEM, slash_error
        return ANAME, slash_error
    if state == ANAME:
        if c == "=":
            return AEQ, False
        if c == '"':
            return DQ, True
        if c == "'":
            return SQ, True
        if c == ">":
            return TEXT, True
        if c == "/":
            return SATTRS, True
        if c == "<":
            return LT, True
        if space:
            return ANAME, False
        if c == ":" and (p1 is None or not is_name_byte(p1)):
            return ANAME, True
        return ANAME, p1 is not None and p1 in WHITESPACE
    if state == AEQ:
        if space:
            return AEQ, False
        if c == '"':
            return DQ, False
        if c == "'":
            return SQ, False
        if c == ">":
            return TEXT, True
        if c == "<":
            return LT, True
        return SATTRS, True
    if state == DQ:
        if c == '"':
            return SATTRS, False
        return DQ, c == "<"
    if state == SQ:
        if c == "'":
            return SATTRS, False
        return SQ, c == "<"
    if state == ETAG:
        after_open = p1 == ord("/") and p2 == ord("<")
        if c == ">":
            return TEXT, after_open
        if c == "<":
            return LT, True
        if c == ":" and (p1 is None or not is_name_byte(p1)):
            return ETAG, True
        if name:
            return ETAG, p1 is not None and p1 in WHITESPACE
        return ETAG, after_open
    if state == BANG:
        if c == "-" and p1 == ord("-") and p2 == ord("!") and p3 == ord("<"):
            return CMT0, False
        if c == "[" and bytes(back[-8:]) == CDATA_OPEN_TAIL:
            return CDATA, False
        if c == ">":
            return TEXT, False
        return BANG, False
    if state == CMT0:
        return CMT1, False
    if state == CMT1:
        return CMT, False
    if state == CMT:
        if c == ">" and p1 == ord("-") and p2 == ord("-"):
            return TEXT, False
        return CMT, False
    if state == CDATA:
        if c == ">" and p1 == ord("]") and p2 == ord("]"):
            return TEXT, False
        return CDATA, False
    if state == PI0:
        return PI, False
    if state == PI:
        if c == ">" and p1 == ord("?"):
            return TEXT, False
        return PI, False
    raise ValueError(state)


def byte_class(before, after):
    if before == TEXT and after == TEXT:
        return CHARDATA
    if before in (DQ, SQ) and after == before:
        return ATTRIBUTE
    if before in (CMT0, CMT1, CMT) and after in (CMT1, CMT):
        return COMMENT
    if before == CDATA and after == CDATA:
        return CDATA_CLASS
    return MARKUP


NAME_STATES = {SELEM: K_ELEM, ANAME: K_ATTR, ETAG: K_END}
STAG_STATES = (SELEM, SATTRS, ANAME, AEQ)

CLOSE_NONE, CLOSE_START, CLOSE_EMPTY, CLOSE_END = range(4)


class Lookup:
    """One name handed to the symbol table: a slot's lookup."""

    def __init__(self, kind, prefix, first, text, position):
        self.kind = kind
        self.prefix = prefix
        self.first = first
        self.text = bytes(text)
        self.position = position
        self.long = len(text) > NAME_BYTES and kind != K_VALUE
        self.xml_uri = kind == K_VALUE and self.text == XML_URI
        self.xmlns_uri = kind == K_VALUE and self.text == XMLNS_URI
        self.id = None
        self.inserted = False
        self.full = False

    def describe(self):
        kinds = "ELEM ATTR END VALUE".split()
        part = "prefix" if self.prefix else "local"
        return "%s %s %r id=%03x" % (kinds[self.kind], part, self.text, self.id if self.id is not None else 0)


class Mark:
    def __init__(self, position, vend=False, empty_value=False, close=CLOSE_NONE, text=0, errors=0):
        self.position = position
        self.vend = vend
        self.empty_value = empty_value
        self.declaration = False
        self.prefixed = False
        self.close = close
        self.text = text
        self.errors = errors


class Region:
    """What the checker sees of the marks before or after a slot's lookup: the first
    value end, the first tag close, then the region's text count and syntax errors."""

    def __init__(self, marks):
        self.vend = False
        self.empty_value = False
        self.close = CLOSE_NONE
        self.text = 0
        self.errors = 0
        for mark in marks:
            if mark.vend and not self.vend:
                self.vend = True
                self.empty_value = mark.empty_value
            if mark.close != CLOSE_NONE and self.close == CLOSE_NONE:
                self.close = mark.close
            self.text += mark.text
            self.errors |= mark.errors


class Slot:
    def __init__(self, window):
        self.window = window
        self.pre = []
        self.lookup = None
        self.post = []

    def regions(self):
        return Region(self.pre), Region(self.post)


class Tokenizer:
    """Per-document byte scan: classifier states, name runs, value runs and marks."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = TEXT
        self.back = []
        self.position = 0
        self.run = None
        self.run_kind = None
        self.run_first = True
        self.attr_started = False
        self.attr_has_prefix = False
        self.attr_prefix_xmlns = False
        self.attr_decl = False
        self.value_run = None
        self.value_opened_at = None

    def scan(self, data):
        """Scans one window's bytes; returns a list of items (Lookup or Mark) in byte order."""
        items = []
        self.window_prev_state = self.state
        self.window_states = []
        self.window_errors = []
        for byte in data:
            before = self.state
            after, error = next_state(before, byte, self.back)
            position = self.position
            mark = Mark(position)
            if error:
                mark.errors |= 1 << ERR_SYNTAX
            cls = byte_class(before, after)
            if cls in (CHARDATA, CDATA_CLASS):
                mark.text += 1
            if before == CDATA and after == TEXT:
                mark.text -= 2
            lookup = None

            # name runs
            name_here = after in NAME_STATES and is_name_byte(byte) and before not in (DQ, SQ)
            if self.run is not None and not name_here:
                prefix = byte == ord(":") and after in NAME_STATES
                lookup = self.finish_run(prefix, position)
                if prefix:
                    self.run_first = False
            if name_here:
                if self.run is None:
                    new_name = before == LT or (before == SATTRS and after == ANAME) or \
                        (before == ANAME and self.back and self.back[-1] in WHITESPACE)
                    if before == ETAG and self.back and self.back[-1] == ord("/"):
                        new_name = True
                    if new_name:
                        self.run_first = True
                        if after == ANAME:
                            self.attr_started = True
                            self.attr_has_prefix = False
                            self.attr_prefix_xmlns = False
                            self.attr_decl = False
                    self.run = bytearray()
                    self.run_kind = NAME_STATES[after]
                self.run.append(byte)

            # value runs
            if before in (DQ, SQ) and after == before:
                if self.value_run is not None:
                    self.value_run.append(byte)
            if before not in (DQ, SQ) and after in (DQ, SQ):
                self.value_run = bytearray() if self.attr_decl else None
                self.value_opened_at = position
            if before in (DQ, SQ) and after == SATTRS:
                mark.vend = True
                mark.empty_value = self.value_opened_at == position - 1
                mark.declaration = self.attr_decl
                mark.prefixed = self.attr_has_prefix and not self.attr_decl
                if self.value_run is not None and len(self.value_run) > 0:
                    lookup = Lookup(K_VALUE, False, True, self.value_run, position)
                self.value_run = None
                self.attr_decl = False
                self.attr_started = False

            # tag closes
            if byte == ord(">") and after == TEXT:
                if before in STAG_STATES:
                    empty = before in (SELEM, SATTRS) and self.back and self.back[-1] == ord("/")
                    mark.close = CLOSE_EMPTY if empty else CLOSE_START
                elif before == ETAG and not (self.back and self.back[-1] == ord("/")):
                    mark.close = CLOSE_END
                self.attr_started = False
                self.attr_decl = False

            self.window_states.append(after)
            self.window_errors.append(error)
            self.state = after
            self.back.append(byte)
            if len(self.back) > 8:
                del self.back[0]
            self.position += 1
            if lookup is not None:
                items.append(lookup)
            if mark.vend or mark.close != CLOSE_NONE or mark.text or mark.errors:
                items.append(mark)
        return items

    def finish_run(self, prefix, position):
        text = bytes(self.run)
        kind = self.run_kind
        lookup = Lookup(kind, prefix, self.run_first, text, position)
        if kind == K_ATTR:
            if prefix:
                self.attr_has_prefix = True
                self.attr_prefix_xmlns = text == XMLNS_NAME
            else:
                self.attr_decl = self.attr_prefix_xmlns or (not self.attr_has_prefix and text == XMLNS_NAME)
        self.run = None
        return lookup


def make_slots(items, window):
    """Partitions a window's items into slots: each slot ends with the lookup whose
    terminator it holds, marks at the terminator follow the lookup, and the last slot
    takes the window's remaining marks."""
    slots = []
    current = Slot(window)
    for item in items:
        if isinstance(item, Lookup):
            if current.lookup is not None:
                slots.append(current)
                current = Slot(window)
            current.lookup = item
        else:
            if current.lookup is not None and item.position != current.lookup.position:
                slots.append(current)
                current = Slot(window)
            if current.lookup is None:
                current.pre.append(item)
            else:
                current.post.append(item)
    slots.append(current)
    # marks after the last lookup's terminator belong to the last slot
    merged = []
    for slot in slots:
        if merged and slot.lookup is None:
            merged[-1].post.extend(slot.pre)
        else:
            merged.append(slot)
    return merged


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


class Checker:
    """Tag matching, attribute checks and namespace scope, slot by slot."""

    def __init__(self, constants, engine_id=0, revision="base"):
        assert revision in REVISIONS, revision
        self.constants = constants
        self.engine_id = engine_id
        self.revision = revision
        self.new_document()

    def new_document(self):
        self.depth = 0
        self.stack = []
        self.bindings = {}
        self.log = []
        self.log_base = 0
        self.pending_text = 0
        self.document_errors = 0
        self.document_bytes = 0
        self.window_index = 0
        self.clear_tag()
        self.end_name = None

    def clear_tag(self):
        self.elem = None
        self.attr = None
        self.buffer = []
        self.attr_count = 0
        self.tag_declarations = 0

    # names as written: (has_prefix, prefix id, local id)

    def resolve(self, prefix):
        nid = self.constants["noid"]
        if prefix in self.bindings:
            return self.bindings[prefix][0], True
        if prefix == self.constants["xml"]:
            return self.constants["xml_uri"], True
        if prefix == self.constants["xmlns"]:
            return self.constants["xmlns_uri"], True
        return nid, False

    def resolve_name(self, name, element):
        """Returns (uri, unresolved) for a written name."""
        nid = self.constants["noid"]
        has_prefix, prefix, local = name
        if not has_prefix:
            if element:
                uri, bound = self.resolve(nid)
                return (uri if bound else nid), False
            return nid, False
        if prefix == nid:
            return nid, True
        uri, bound = self.resolve(prefix)
        return uri, not bound

    def reserved(self, has_prefix, key, value, uri):
        """Reserved-prefix rule of Namespaces in XML, from the NSDECL flags and the URI ID."""
        prefix_xml = has_prefix and key == self.constants["xml"]
        prefix_xmlns = has_prefix and key == self.constants["xmlns"]
        value_xml = value is not None and value.xml_uri
        value_xmlns = value is not None and value.xmlns_uri
        # A long value with the xml namespace's length and fold gets its pinned ID without
        # the flag, and would otherwise bind a prefix to that namespace.
        folded_xml = uri == self.constants["xml_uri"] and not value_xml
        return prefix_xmlns or prefix_xml != value_xml or value_xmlns or folded_xml

    def same_written(self, a, b):
        nid = self.constants["noid"]
        if a[0] != b[0]:
            return False
        if a[2] == nid or b[2] == nid:
            return False
        if a[0] and (a[1] == nid or b[1] == nid):
            return False
        return a[1:] == b[1:] if a[0] else a[2] == b[2]

    def event_name_fields(self, name, uri):
        nid = self.constants["noid"]
        has_prefix, prefix, local = name
        return (field(local, 50, 10) | field(prefix if has_prefix else nid, 40, 10) |
                field(uri, 30, 10) | field(1 if has_prefix else 0, 14, 1))

    def take_text(self, events):
        text = self.pending_text
        self.pending_text = 0
        if text > TEXT_FIELD_MAX:
            events.append(field(EV_TEXT, 60, 4) | field(text, 28, 32))
            return 0
        return text

    def slot(self, slot, document_end=False, protocol_error=False):
        events = []
        errors = 1 << ERR_PROTOCOL if protocol_error else 0
        pre, post = slot.regions()
        errors |= self.mark(pre, events)
        if slot.lookup is not None:
            errors |= self.lookup(slot.lookup)
        errors |= self.mark(post, events)
        if document_end:
            if self.depth > 0 or self.tokenizer_state != TEXT:
                errors |= 1 << ERR_UNCLOSED
            if self.pending_text > 0:
                events.append(field(EV_TEXT, 60, 4) | field(self.pending_text, 28, 32))
                self.pending_text = 0
        if errors:
            events.append(field(EV_ERROR, 60, 4) | field(errors, 44, 16) | field(slot.window, 12, 32))
        self.document_errors |= errors
        if document_end:
            events.append(field(EV_DOC_END, 60, 4) | field(self.engine_id, 52, 8) |
                          field(self.document_bytes, 20, 32) | field(self.document_errors, 0, 16))
        return events

    def lookup(self, item):
        nid = self.constants["noid"]
        errors = 0
        if item.long:
            errors |= 1 << ERR_LONG_NAME
        if item.full:
            errors |= 1 << ERR_TABLE_FULL
        if item.kind == K_ELEM:
            if item.first or self.elem is None:
                self.elem = [False, nid, None]
            if item.prefix:
                if self.elem[0]:
                    errors |= 1 << ERR_SYNTAX
                self.elem[0] = True
                self.elem[1] = item.id
            else:
                self.elem[2] = item.id
        elif item.kind == K_ATTR:
            if item.first or self.attr is None:
                self.attr = {"name": [False, nid, None], "value": None}
            if item.prefix:
                if self.attr["name"][0]:
                    errors |= 1 << ERR_SYNTAX
                self.attr["name"][0] = True
                self.attr["name"][1] = item.id
            else:
                self.attr["name"][2] = item.id
        elif item.kind == K_END:
            if item.first or self.end_name is None:
                self.end_name = [False, nid, None]
            if item.prefix:
                if self.end_name[0]:
                    errors |= 1 << ERR_SYNTAX
                self.end_name[0] = True
                self.end_name[1] = item.id
            else:
                self.end_name[2] = item.id
        elif item.kind == K_VALUE:
            if self.attr is not None:
                self.attr["value"] = item
        return errors

    def mark(self, mark, events):
        errors = mark.errors
        if mark.vend:
            errors |= self.attribute_end(mark, events)
        if mark.close in (CLOSE_START, CLOSE_EMPTY):
            errors |= self.start_close(mark.close == CLOSE_EMPTY, events)
        elif mark.close == CLOSE_END:
            errors |= self.end_close(events)
        self.pending_text += mark.text
        return errors

    def attribute_end(self, mark, events):
        nid = self.constants["noid"]
        errors = 0
        attr = self.attr
        self.attr = None
        if attr is None:
            return errors
        # A prefix without a local part (b: or xmlns:) is not a QName, as <a:> is not.
        if attr["name"][2] is None:
            return 1 << ERR_SYNTAX
        name = tuple(attr["name"])
        has_prefix, prefix, local = name
        decl = (has_prefix and prefix == self.constants["xmlns"]) or \
            (not has_prefix and local == self.constants["xmlns"])
        index = self.attr_count
        self.attr_count += 1
        element_depth = self.depth + 1
        duplicate = any(self.same_written(name, entry["name"]) for entry in self.buffer)
        if duplicate:
            errors |= 1 << ERR_DUP_ATTR
        buffered = len(self.buffer) < ATTR_BUFFER
        if not buffered:
            errors |= 1 << ERR_ATTR_OVERFLOW
        if decl:
            key = local if has_prefix else nid
            value = attr["value"]
            uri = nid if (mark.empty_value or value is None) else value.id
            applied = buffered and not duplicate
            if has_prefix and mark.empty_value:
                errors |= 1 << ERR_SYNTAX
                applied = False
            # A prefix without an ID would bind under the default namespace's key.
            if has_prefix and key == nid:
                applied = False
            if self.depth >= STACK_DEPTH:
                applied = False
            # The rule comes before the room check, so a reserved declaration never overflows.
            if applied and self.revision == "eco" and self.reserved(has_prefix, key, value, uri):
                errors |= 1 << ERR_RESERVED
                applied = False
            if applied:
                if key in self.bindings:
                    if len(self.log) >= LOG_ENTRIES:
                        errors |= 1 << ERR_NS_OVERFLOW
                        applied = False
                    else:
                        old_uri, old_depth = self.bindings[key]
                        self.log.append((key, old_uri, old_depth))
                elif len(self.bindings) >= BINDINGS:
                    errors |= 1 << ERR_NS_OVERFLOW
                    applied = False
            if applied:
                self.bindings[key] = (uri, self.depth)
            flags = (field(1 if not has_prefix else 0, 16, 1) |
                     field(1 if mark.empty_value else 0, 15, 1) |
                     field(0 if applied else 1, 14, 1) |
                     field(1 if has_prefix and local == self.constants["xml"] else 0, 5, 1) |
                     field(1 if has_prefix and local == self.constants["xmlns"] else 0, 4, 1) |
                     field(1 if value is not None and value.xml_uri else 0, 3, 1) |
                     field(1 if value is not None and value.xmlns_uri else 0, 2, 1))
            events.append(field(EV_NSDECL, 60, 4) | field(key, 50, 10) | field(uri, 30, 10) |
                          field(min(index, 31), 17, 5) | field(element_depth, 6, 8) | flags)
            if buffered:
                self.buffer.append({"name": name, "decl": True, "uri": uri})
            if applied:
                for entry in self.buffer:
                    if entry["decl"] or not entry["name"][0] or entry["name"][1] != key:
                        continue
                    new_uri, unresolved = self.resolve_name(entry["name"], False)
                    if new_uri != entry["uri"]:
                        entry["uri"] = new_uri
                        events.append(field(EV_ATTR, 60, 4) |
                                      self.event_name_fields(entry["name"], new_uri) |
                                      field(min(entry["index"], 31), 17, 5) | field(1, 16, 1) |
                                      field(1 if unresolved else 0, 15, 1) |
                                      field(element_depth, 6, 8))
            return errors
        uri, unresolved = self.resolve_name(name, False)
        events.append(field(EV_ATTR, 60, 4) | self.event_name_fields(name, uri) |
                      field(min(index, 31), 17, 5) | field(1 if unresolved else 0, 15, 1) |
                      field(element_depth, 6, 8))
        if buffered:
            self.buffer.append({"name": name, "decl": False, "uri": uri, "index": index})
        return errors

    def start_close(self, empty, events):
        nid = self.constants["noid"]
        errors = 0
        elem = self.elem
        if elem is None or elem[2] is None:
            self.clear_tag()
            self.log_base = len(self.log)
            return 1 << ERR_SYNTAX
        name = tuple(elem)

        # checks once the tag's declarations are known
        plain = [entry for entry in self.buffer if not entry["decl"] and entry["name"][0]]
        for entry in plain:
            if entry["name"][1] != nid and not self.resolve(entry["name"][1])[1]:
                errors |= 1 << ERR_UNBOUND
        for i in range(len(plain)):
            for j in range(i + 1, len(plain)):
                a, b = plain[i], plain[j]
                if self.same_written(a["name"], b["name"]):
                    continue
                ua, _ = self.resolve_name(a["name"], False)
                ub, _ = self.resolve_name(b["name"], False)
                if ua != nid and ua == ub and a["name"][2] == b["name"][2] and a["name"][2] != nid:
                    errors |= 1 << ERR_DUP_EXPANDED
        uri, unresolved = self.resolve_name(name, True)
        if name[0] and name[1] != nid and unresolved:
            errors |= 1 << ERR_UNBOUND
        text = self.take_text(events)
        element_depth = self.depth + 1
        events.append(field(EV_START, 60, 4) | self.event_name_fields(name, uri) |
                      field(text, 22, 8) | field(min(self.attr_count, 31), 17, 5) |
                      field(1 if empty else 0, 16, 1) | field(1 if unresolved else 0, 15, 1) |
                      field(element_depth, 6, 8))
        if self.depth < STACK_DEPTH:
            self.stack.append((name, self.log_base))
        else:
            errors |= 1 << ERR_DEPTH
        self.depth += 1
        self.clear_tag()
        if empty:
            self.pop_scope()
        self.log_base = len(self.log)
        return errors

    def pop_scope(self):
        self.depth -= 1
        if self.depth >= STACK_DEPTH:
            return None
        name, base = self.stack.pop()
        for key in [key for key, (uri, depth) in self.bindings.items() if depth == self.depth]:
            del self.bindings[key]
        while len(self.log) > base:
            key, uri, depth = self.log.pop()
            self.bindings[key] = (uri, depth)
        return name

    def end_close(self, events):
        nid = self.constants["noid"]
        errors = 0
        end = self.end_name
        self.end_name = None
        if end is None or end[2] is None:
            self.log_base = len(self.log)
            return 1 << ERR_SYNTAX
        name = tuple(end)
        uri, unresolved = self.resolve_name(name, True)
        mismatch = False
        underflow = False
        element_depth = self.depth
        if self.depth == 0:
            underflow = True
            errors |= 1 << ERR_UNDERFLOW
        else:
            opened = self.pop_scope()
            if opened is not None:
                def part_equal(a, b):
                    return a == b
                if opened[0] != name[0] or not part_equal(opened[2], name[2]) or \
                        (name[0] and not part_equal(opened[1], name[1])):
                    mismatch = True
                    errors |= 1 << ERR_MISMATCH
        text = self.take_text(events)
        events.append(field(EV_END, 60, 4) | self.event_name_fields(name, uri) |
                      field(text, 22, 8) | field(1 if unresolved else 0, 15, 1) |
                      field(element_depth, 6, 8) | field(1 if mismatch else 0, 5, 1) |
                      field(1 if underflow else 0, 4, 1))
        self.log_base = len(self.log)
        return errors


def beat_is_legal(keep, last):
    if not last:
        return keep == (1 << WINDOW) - 1
    count = 0
    while count < WINDOW and (keep >> count) & 1:
        count += 1
    return keep == (1 << count) - 1


class Engine:
    """Beats in, events out; also keeps each window's slots for unit checks."""

    def __init__(self, engine_id=0, revision="base"):
        self.revision = revision
        self.table = SymbolTable()
        self.constants = dict(self.table.pinned_ids, noid=noid())
        self.tokenizer = Tokenizer()
        self.checker = Checker(self.constants, engine_id, revision)
        self.events = []
        self.windows = []
        self.flush_at_boundary = False

    def reset(self, engine_id=0):
        self.__init__(engine_id, self.revision)

    def request_flush(self):
        """A flush takes effect at the next document boundary (at once between documents)."""
        if self.tokenizer.position == 0 and self.checker.window_index == 0:
            self.table.sweep()
        else:
            self.flush_at_boundary = True

    def beat(self, data, keep, last):
        legal = beat_is_legal(keep, last)
        count = bin(keep).count("1") if legal else 0
        data = bytes(data[:count])
        items = self.tokenizer.scan(data)
        window = self.checker.window_index
        slots = make_slots(items, window)
        for slot in slots:
            if slot.lookup is not None:
                item = slot.lookup
                if item.long:
                    item.id = noid()
                else:
                    item.id, item.inserted, item.full = self.table.lookup(item.text)
        self.checker.document_bytes += count
        self.checker.tokenizer_state = self.tokenizer.state
        window_events = []
        for index, slot in enumerate(slots):
            final = index == len(slots) - 1
            events = self.checker.slot(slot, document_end=last and final,
                                       protocol_error=(not legal) and index == 0)
            window_events.extend(events)
        self.windows.append({"data": data, "legal": legal, "last": last,
                             "prev_state": self.tokenizer.window_prev_state,
                             "states": list(self.tokenizer.window_states),
                             "errors": list(self.tokenizer.window_errors),
                             "slots": slots, "lookups": sum(1 for s in slots if s.lookup is not None),
                             "events": window_events})
        self.events.extend(window_events)
        self.checker.window_index += 1
        if last:
            self.tokenizer.reset()
            engine_id = self.checker.engine_id
            self.checker.new_document()
            self.checker.engine_id = engine_id
            if self.flush_at_boundary:
                self.table.sweep()
                self.flush_at_boundary = False
        return window_events


def document_beats(document):
    """Splits a document into beats: full windows, then a tlast beat of 0 to 32 bytes."""
    beats = []
    position = 0
    while len(document) - position > WINDOW:
        beats.append((document[position:position + WINDOW], (1 << WINDOW) - 1, False))
        position += WINDOW
    tail = document[position:]
    beats.append((tail, (1 << len(tail)) - 1, True))
    return beats


def run_documents(documents, engine_id=0, revision="base"):
    engine = Engine(engine_id, revision)
    for document in documents:
        for data, keep, last in document_beats(document):
            engine.beat(data, keep, last)
    return engine


EVENT_NAMES = {EV_START: "START", EV_END: "END", EV_ATTR: "ATTR", EV_NSDECL: "NSDECL",
               EV_TEXT: "TEXT", EV_DOC_END: "DOC_END", EV_ERROR: "ERROR"}


def describe_event(event):
    kind = event >> 60
    return "%016x %s" % (event, EVENT_NAMES.get(kind, "?"))


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="Events of the model for XML documents")
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("documents", nargs="*")
    arguments = parser.parse_args()
    documents = [open(path, "rb").read() for path in arguments.documents]
    engine = run_documents(documents, revision=arguments.revision)
    for event in engine.events:
        print(describe_event(event))
