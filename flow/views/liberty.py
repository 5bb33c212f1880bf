import gzip
import re


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, Attribute) and item.key == key:
                return item.value
        return None

    def label(self):
        return self.args.strip().strip('"')


class Attribute:
    def __init__(self, key, value, simple):
        self.key = key
        self.value = value
        self.simple = simple


class ParseError(Exception):
    pass


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    return parse(text)


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position, items = body(text, 0)
    if position < len(text) and text[position:].strip():
        raise ParseError(f"text after the last group at offset {position}")
    groups = [item for item in items if isinstance(item, Group)]
    if len(groups) != 1 or groups[0].name != "library":
        raise ParseError("no single library group")
    return groups[0]


NAME = re.compile(r"\s*([A-Za-z_][\w.\[\]]*)")


def skip(text, position):
    while position < len(text) and text[position] in " \t\r\n":
        position += 1
    return position


def until(text, position, stops):
    quoted = False
    start = position
    while position < len(text):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif not quoted and char in stops:
            return text[start:position], position
        position += 1
    return text[start:position], position


def body(text, position):
    items = []
    while True:
        position = skip(text, position)
        if position >= len(text) or text[position] == "}":
            return position, items
        match = NAME.match(text, position)
        if not match:
            raise ParseError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        key = match.group(1)
        position = skip(text, match.end())
        if position < len(text) and text[position] == ":":
            value, position = until(text, position + 1, ";\n}")
            if position < len(text) and text[position] == ";":
                position += 1
            items.append(Attribute(key, value.strip(), True))
        elif position < len(text) and text[position] == "(":
            args, position = until(text, position + 1, ")")
            position = skip(text, position + 1)
            if position < len(text) and text[position] == "{":
                group = Group(key, args)
                position, group.items = body(text, position + 1)
                if position >= len(text):
                    raise ParseError(f"group {key}({args}) is not closed")
                position += 1
                items.append(group)
            else:
                if position < len(text) and text[position] == ";":
                    position += 1
                items.append(Attribute(key, args, False))
        else:
            raise ParseError(f"statement {key} has neither ':' nor '(' at offset {position}")


def write(group, file, depth=0):
    indent = "  " * depth
    file.write(f"{indent}{group.name}({group.args}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, file, depth + 1)
        elif item.simple:
            file.write(f"{indent}  {item.key} : {item.value};\n")
        else:
            file.write(f"{indent}  {item.key}({item.value});\n")
    file.write(f"{indent}}}\n")


def cell(library, name):
    for group in library.groups("cell"):
        if group.label() == name:
            return group
    raise ParseError(f"no cell {name}")


def bus_ranges(library):
    ranges = {}
    for group in library.groups("type"):
        ranges[group.label()] = (int(group.attribute("bit_from")), int(group.attribute("bit_to")))
    return ranges


def pins(cell_group):
    """Every bit pin of the cell with its group and the bus that holds it."""
    found = {}
    for item in cell_group.groups():
        if item.name == "pin":
            found[item.label()] = (item, None)
        elif item.name == "bus":
            for pin in item.groups("pin"):
                found[pin.label()] = (pin, item)
    return found


def ports(library, cell_group):
    """Ports in order as (name, direction, range or None)."""
    ranges = bus_ranges(library)
    found = []
    for item in cell_group.groups():
        if item.name == "pin":
            found.append((item.label(), item.attribute("direction"), None))
        elif item.name == "bus":
            found.append((item.label(), item.attribute("direction"), ranges[item.attribute("bus_type").strip('"')]))
    return found


def numbers(args):
    return [float(value) for value in args.strip().strip('"').replace('"', "").split(",") if value.strip()]
