"""Writes the classifier bench's beats and expected windows from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import karnali_model as model  # noqa: E402

WINDOW = model.WINDOW
FULL_KEEP = (1 << WINDOW) - 1

# beat flags
FLAG_LAST = 1
FLAG_RESET = 2

DELIMITER_TEMPLATES = [
    (b"<r>", b"<!-- c -->", b"</r>"),
    (b"<r>", b"<![CDATA[ x ]] ]]>", b"</r>"),
    (b"<r>", b"<?pi x?>", b"</r>"),
    (b"<r>", b"<e/>", b"</r>"),
    (b"<r><e>", b"</e>", b"</r>"),
    (b"<r>", b"<!-->-->", b"</r>"),
    (b"<r>", b"<!--->-->", b"</r>"),
    (b"<r>", b"<!---->", b"</r>"),
    (b"<r>", b"<??>", b"</r>"),
    (b"<r>", b"<!DOCTYPE x>", b"</r>"),
    (b"<r", b' a:b="<>"/>', b""),
    (b"<r a=", b"'>'", b"/>"),
]

ERROR_PREFIXES = [
    b"", b"<", b"<a", b"<a/", b"<a ", b"<a b", b"<a b ", b"<a b=", b"<a b= ", b'<a b="',
    b"<a b='", b"</", b"</a", b"</a ", b"</a/", b"<!", b"<!-", b"<!--", b"<!--x", b"<!--xy",
    b"<!--x-", b"<!--x--", b"<![CDATA[", b"<![CDATA[x]", b"<![CDATA[x]]", b"<?", b"<?x",
    b"<?x?", b"<a:", b"<a b:", b"</a:", b"<a =", b"<a/ ", b"<a b= '", b"<a\t", b"<!DOCTYPE",
]

PAIR_BYTES = b"<>!?/=\"' \t\n\r:-[]aCDAT\x00\xfe"

NAMES = [b"a", b"b", b"x:y", b"ns:el", b"long-name.1", b"_", b"\xc3\xa9t\xc3\xa9", b"A", b"T"]
SPACES = [b" ", b"\t", b"\n", b"\r\n", b"  "]


def random_name(rng):
    return rng.choice(NAMES)


def random_space(rng):
    return rng.choice(SPACES)


def random_attribute(rng):
    quote = rng.choice([b'"', b"'"])
    value = rng.choice([b"1", b"", b"a>b", b"a<b", b"'\"", b"x y", b"http://a/b", b"&amp;"])
    value = value.replace(quote, b"")
    equals = rng.choice([b"=", b" = ", b"=", b"= "])
    return random_name(rng) + equals + quote + value + quote


def random_fragment(rng, depth=0):
    kind = rng.randrange(12)
    if kind == 0:
        return rng.choice([b"text", b" ", b"a > b", b"]]>", b"--", b"?>", b"x\n"])
    if kind == 1:
        return b"<!--" + rng.choice([b"", b"-", b" c ", b"a-b", b"<x>", b"- -"]) + b"-->"
    if kind == 2:
        return b"<![CDATA[" + rng.choice([b"", b"]]", b"]", b"<a>", b"]]]", b"x]]y"]) + b"]]>"
    if kind == 3:
        return b"<?" + rng.choice([b"", b"?", b"pi", b"pi x?y", b"x ? >"]) + b"?>"
    if kind == 4:
        return b"<!" + rng.choice([b"DOCTYPE r", b"ELEMENT r ANY", b"-x", b"", b"[CDATA"]) + b">"
    if kind == 5:
        return bytes(rng.choice(PAIR_BYTES) for _ in range(rng.randint(1, 4)))
    if kind in (6, 7, 8, 9, 10, 11) and depth < 4:
        name = random_name(rng)
        attributes = b"".join(random_space(rng) + random_attribute(rng)
                              for _ in range(rng.randrange(4)))
        tail = rng.choice([b"", b" ", b"\t"])
        if rng.randrange(4) == 0:
            return b"<" + name + attributes + tail + b"/>"
        body = b"".join(random_fragment(rng, depth + 1) for _ in range(rng.randrange(4)))
        return b"<" + name + attributes + tail + b">" + body + b"</" + name + tail + b">"
    return b"t"


def random_document(rng):
    parts = []
    if rng.randrange(3) == 0:
        parts.append(b'<?xml version="1.0"?>')
    parts.extend(random_fragment(rng) for _ in range(rng.randint(1, 5)))
    return b"".join(parts)


def delimiter_documents():
    documents = []
    for head, middle, tail in DELIMITER_TEMPLATES:
        for pad in range(0, 2 * WINDOW + 8):
            filler = b"t" * pad if head.endswith(b">") else b" " * pad
            documents.append(head + filler + middle + tail)
    return documents


def error_documents():
    documents = []
    for prefix in ERROR_PREFIXES:
        for value in range(256):
            documents.append(prefix + bytes([value]) + b"x>")
        for first in PAIR_BYTES:
            for second in PAIR_BYTES:
                documents.append(prefix + bytes([first, second]))
    return documents


def case_documents():
    folder = ROOT / "tests" / "cases" / "unit_classify"
    return [path.read_bytes() for path in sorted(folder.glob("*.xml"))]


def junk(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def split_beats(document, rng, style):
    """Beats of one document as (data, keep, last); style picks how its end is sent and
    whether an illegal beat sits among its beats."""
    beats = []
    position = 0
    while len(document) - position > WINDOW or (style == "empty_last" and position < len(document)):
        beats.append((document[position:position + WINDOW], FULL_KEEP, False))
        position += WINDOW
    tail = document[position:]
    if style == "illegal_last":
        keep = rng.choice([0b10, 0b101, 1 << 31, rng.randrange(1, 1 << 32) | 0b10])
        if keep & (keep + 1) == 0:
            keep = 0b101
        beats.append((tail, keep, True))
    else:
        beats.append((tail, (1 << len(tail)) - 1, True))
    if style == "illegal_inside":
        keep = rng.choice([0, 1, (1 << 16) - 1, FULL_KEEP >> 1, rng.randrange(FULL_KEEP)])
        beats.insert(rng.randrange(len(beats)), (junk(rng, WINDOW), keep, False))
    return [(data + junk(rng, WINDOW - len(data)), keep, last) for data, keep, last in beats]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "unit_classify"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-documents", type=int, default=400)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    documents = case_documents()
    documents += delimiter_documents()
    documents += [random_document(rng) for _ in range(arguments.random_documents)]
    documents += [bytes(rng.randrange(256) for _ in range(rng.randrange(200)))
                  for _ in range(20)]
    documents += [b"", b"<", b"x" * WINDOW, b"<a>" + b"x" * (3 * WINDOW - 7) + b"</a>"]
    documents += error_documents()

    styles = ["normal"] * 6 + ["empty_last", "illegal_inside", "illegal_last"]
    reset_points = {len(documents) // 3: "between", 2 * len(documents) // 3: "inside"}

    engine = model.Engine()
    beats = []
    expected = []
    for index, document in enumerate(documents):
        style = rng.choice(styles) if index >= 7 else "normal"
        document_beats = split_beats(document, rng, style)
        reset_at = None
        if reset_points.get(index) == "between":
            reset_at = 0
        elif reset_points.get(index) == "inside":
            reset_at = len(document_beats) - 1 if len(document_beats) > 1 else 0
        for number, (data, keep, last) in enumerate(document_beats):
            flags = FLAG_LAST if last else 0
            if number == reset_at:
                flags |= FLAG_RESET
                engine.reset()
            engine.beat(data, keep, last)
            window = engine.windows[-1]
            count = len(window["data"])
            states = 0
            errors = 0
            for i in range(count):
                states |= window["states"][i] << (4 * i)
                errors |= int(window["errors"][i]) << i
            head = (int(window["legal"]) << 7) | (int(window["last"]) << 6) | count
            beats.append("%01x%08x%064x" % (flags, keep, int.from_bytes(data, "little")))
            expected.append("%02x%01x%08x%032x" % (head, window["prev_state"], errors, states))

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "beats.hex").write_text("\n".join(beats) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    (out / "count.hex").write_text("%08x\n" % len(beats))
    print("%d documents, %d beats" % (len(documents), len(beats)))


if __name__ == "__main__":
    main()
