"""Sections of a DEF as written by the router, entry by entry."""

import re


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def read_names(path):
    names = [unescape(line.strip()) for line in read(path).splitlines() if line.strip()]
    if not names:
        raise Unreadable(f"{path} names no net")
    return set(names)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section_span(text, section):
    """Offsets of a section's body, between its count line and its END line."""
    start = re.search(rf"^{section} (\d+) ;\n", text, re.MULTILINE)
    if not start:
        raise Unreadable(f"no {section} section")
    end = re.compile(rf"^END {section}\n", re.MULTILINE).search(text, start.end())
    if not end:
        raise Unreadable(f"{section} has no END {section}")
    return start, end


def entries(text, section):
    """Entries of a section by their unescaped name, each as its own text, in order."""
    start, end = section_span(text, section)
    body = text[start.end():end.start()]
    found = {}
    if body:
        pieces = re.split(r"(?m)^(?=\s*- )", body)
        if pieces[0]:
            raise Unreadable(f"{section}: unreadable line {pieces[0].strip()[:80]!r}")
        for piece in pieces[1:]:
            name = unescape(piece.split(None, 2)[1])
            if not piece.rstrip().endswith(";"):
                raise Unreadable(f"{section}: {name} is not closed")
            if name in found:
                raise Unreadable(f"{section}: {name} appears twice")
            found[name] = piece
    if len(found) != int(start.group(1)):
        raise Unreadable(f"{section} counts {start.group(1)} entries and holds {len(found)}")
    return found


def replace_section(text, section, new_entries):
    start, end = section_span(text, section)
    return (text[:start.start()] + f"{section} {len(new_entries)} ;\n" + "".join(new_entries)
            + text[end.start():])


def wiring(entry):
    """Routing of a NETS entry as a sorted list of segments, with the connections left out."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if not match:
        return []
    segments = []
    for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry[match.start():]):
        piece = " ".join(piece.replace(";", " ").split())
        if piece:
            segments.append(piece)
    return sorted(segments)


def connections(entry):
    """Pins of a NETS entry, as (instance or PIN, pin) pairs."""
    head = re.split(r"\+ ", entry, maxsplit=1)[0]
    head = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
    return sorted((unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def use(entry):
    match = re.search(r"\+ USE (\w+)", entry)
    return match.group(1) if match else "SIGNAL"
