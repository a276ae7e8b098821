"""Reader of Liberty timing views, as the layout tools write a block's views: groups,
simple attributes and complex attributes. Text that is none of these stops the reader."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<open>(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;"]*)\s*;)
  | (?P<complex>(?P<ckey>[A-Za-z_]\w*)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;)
""", re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read(path):
    """The library group of the file at path."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    root = Group("file", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line} is not Liberty: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("group"), unquote(match.group("args")))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise LibertyError(f"a closing brace without its group at line {text.count(chr(10), 0, position) + 1}")
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("key")] = unquote(match.group("value"))
        elif match.group("complex"):
            stack[-1].complex[match.group("ckey")] = match.group("cargs")
    if len(stack) != 1:
        raise LibertyError(f"the file ends inside the group {stack[-1].kind}({stack[-1].name})")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text):
    """The numbers of a values(...) or index_N(...) attribute, row by row, flattened."""
    return [float(field) for field in re.sub(r'["\\\s]', "", text).split(",") if field != ""]


def pins(group):
    """Every pin of a cell, those inside buses included."""
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "bundle"):
            yield from pins(child)
