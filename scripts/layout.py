"""Readers of LEF macros and vias and of a placed or routed DEF, strict enough that a line they do
not understand is an error."""

import hashlib
import re

FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")

SINGLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
REQUIRED = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENT = {"PLACED", "FIXED", "COVER", "UNPLACED"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
QUOTED = re.compile(r'"[^"]*"')


class ReadError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def class_of(master):
    if FILL_MASTER.match(master):
        return "fill"
    if TIE_MASTER.match(master):
        return "tie"
    return "logic"


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = None
        self.directions = {}


def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError("cannot read the LEF %s: %s" % (path, error.strerror))
        # the name must end its line, so that a MACRO property definition starts no macro
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            macro = Macro(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size is None or kind is None:
                raise ReadError("%s: macro %s has no SIZE or CLASS" % (path, macro.name))
            macro.size = (float(size.group(1)), float(size.group(2)))
            macro.kind = kind.group(1)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                macro.directions[pin.group(1)] = direction.group(1) if direction else None
            macros[macro.name] = macro
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            if layers:
                vias[match.group(1)] = layers
    if not macros and not vias:
        raise ReadError("no MACRO and no VIA in %s" % " ".join(paths))
    return macros, vias


# def statements

def statements(path):
    """(line number, section, tokens) of every statement, with the section None at the top level."""
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError("cannot read the DEF %s: %s" % (path, error.strerror))
    section = None
    buffer = []
    start = 0
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or (not buffer and stripped.startswith("#")):
                continue
            if ended:
                raise ReadError("%s:%d: text after END DESIGN" % (path, number))
            if '"' in stripped and (stripped.count('"') % 2 or any(";" in text for text in QUOTED.findall(stripped))):
                raise ReadError("%s:%d: a quoted string that spans lines or holds ';': %s"
                                % (path, number, stripped[:80]))
            if not buffer:
                start = number
                words = stripped.split(None, 2)
                if words[0] == "END":
                    if len(words) != 2 or words[1] != (section or "DESIGN"):
                        raise ReadError("%s:%d: unexpected %s" % (path, number, stripped[:80]))
                    if section is None:
                        ended = True
                    section = None
                    continue
            pieces = stripped.split(";")
            for piece in pieces[:-1]:
                buffer.append(piece)
                tokens = " ".join(buffer).split()
                buffer = []
                if not tokens:
                    raise ReadError("%s:%d: empty statement" % (path, number))
                if section is None and tokens[0] in SECTIONS:
                    section = tokens[0]
                    yield start, "header", tokens
                else:
                    yield start, section, tokens
                start = number
            if pieces[-1].strip():
                buffer.append(pieces[-1])
    if buffer:
        raise ReadError("%s:%d: statement without its ';' at the end of the file" % (path, start))
    if section is not None:
        raise ReadError("%s: section %s has no END" % (path, section))
    if not ended:
        raise ReadError("%s: no END DESIGN" % path)


def point(tokens, index, previous, where):
    """The point at tokens[index] ('(' x y [ext] ')'), with '*' taken from the previous point."""
    if tokens[index] != "(":
        raise ReadError("%s: expected '(', found %r" % (where, tokens[index]))
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ReadError("%s: unreadable point %s" % (where, " ".join(tokens[index:close + 1])))
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = None if len(values) == 2 else (previous[2] if values[2] == "*" else int(values[2]))
    except (TypeError, ValueError):
        raise ReadError("%s: unreadable point %s" % (where, " ".join(tokens[index:close + 1])))
    return (x, y, extension), close + 1


# routing

class Routing:
    """Elements of a net's wiring by layer. A wire is kept segment by segment with its ends in order,
    and every via and patch with its place, so that two writings of the same wiring compare equal."""

    def __init__(self):
        self.elements = {}
        self.length = {}

    def add(self, layer, element):
        self.elements.setdefault(layer, []).append(element)

    def summary(self):
        digests = {}
        counts = {}
        for layer, elements in self.elements.items():
            elements.sort()
            digests[layer] = hashlib.blake2b("\n".join(elements).encode(), digest_size=16).hexdigest()
            counts[layer] = len(elements)
        return digests, counts, dict(self.length)


def route_paths(tokens, index, routing, vias, special, where):
    """Read the wiring after + ROUTED (or FIXED, COVER) up to the next net option, into routing."""
    count = len(tokens)
    while True:
        if index >= count:
            raise ReadError("%s: wiring ends without a layer" % where)
        layer = tokens[index]
        index += 1
        width = shape = style = mask = taper = ""
        if special:
            width = tokens[index]
            if not width.isdigit():
                raise ReadError("%s: special wire on %s has no width" % (where, layer))
            index += 1
        elif index < count and tokens[index] == "TAPER":
            taper = "TAPER"
            index += 1
        elif index < count and tokens[index] == "TAPERRULE":
            taper = "TAPERRULE " + tokens[index + 1]
            index += 2
        while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
            option, value = tokens[index + 1], tokens[index + 2]
            if option == "SHAPE":
                shape = value
            elif option == "STYLE":
                style = value
            else:
                mask = value
            index += 3
        if not special and index < count and tokens[index] == "STYLE":
            style = tokens[index + 1]
            index += 2
        attributes = " ".join(item for item in (width, shape, style, taper) if item)
        current = None
        element_mask = mask
        while index < count:
            token = tokens[index]
            if token == "(":
                following, index = point(tokens, index, current, where)
                if current is not None:
                    ends = sorted((current, following), key=lambda item: (item[0], item[1], item[2] or 0))
                    routing.add(layer, "W %s %s %s %s" % (attributes, element_mask, ends[0], ends[1]))
                    routing.length[layer] = (routing.length.get(layer, 0)
                                             + abs(following[0] - current[0]) + abs(following[1] - current[1]))
                current = following
                element_mask = mask
            elif token == "MASK":
                element_mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                if current is None:
                    raise ReadError("%s: RECT before a point" % where)
                close = tokens.index(")", index)
                routing.add(layer, "R %s %s %s %s" % (attributes, element_mask, current[:2],
                                                      " ".join(tokens[index + 2:close])))
                index = close + 1
                element_mask = mask
            elif token == "VIRTUAL":
                current, index = point(tokens, index + 1, current, where)
            elif token == "NEW" or token == "+":
                break
            else:
                if current is None:
                    raise ReadError("%s: via %s before a point" % (where, token))
                via = token
                index += 1
                orientation = ""
                if index < count and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                array = ""
                if index < count and tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise ReadError("%s: unreadable via array after %s" % (where, via))
                    array = " ".join(tokens[index:index + 7])
                    index += 7
                routing.add(layer, "V %s %s %s %s %s %s" % (via, orientation, array, element_mask, current[:2],
                                                             attributes))
                element_mask = mask
                layers = vias.get(via)
                if layers and layer in (layers[0], layers[-1]):
                    layer = layers[-1] if layer == layers[0] else layers[0]
                elif index < count and tokens[index] == "(":
                    raise ReadError("%s: the wire goes on after via %s, whose layers are not known" % (where, via))
        if current is None:
            raise ReadError("%s: wire on %s has no point" % (where, layer))
        if index < count and tokens[index] == "NEW":
            index += 1
            continue
        return index


def special_shapes(tokens, index, routing, keyword, where):
    """+ RECT layer [+ MASK n] pt pt, + POLYGON layer [+ MASK n] pt ..., + VIA name [orient] pt ..."""
    name = tokens[index]
    index += 1
    mask = ""
    if tokens[index] == "+" and tokens[index + 1] == "MASK":
        mask = tokens[index + 2]
        index += 3
    orientation = ""
    if keyword == "VIA" and tokens[index] in ORIENTATIONS:
        orientation = tokens[index]
        index += 1
    points = []
    current = None
    while index < len(tokens) and tokens[index] == "(":
        current, index = point(tokens, index, current, where)
        points.append(current[:2])
    if not points:
        raise ReadError("%s: + %s %s has no point" % (where, keyword, name))
    if keyword == "VIA":
        for place in points:
            routing.add(name, "V %s %s %s" % (orientation, mask, place))
    else:
        routing.add(name, "%s %s %s" % (keyword, mask, " ".join(str(place) for place in points)))
    return index


# def design

class Component:
    __slots__ = ("master", "status", "location", "orientation", "options")

    def __init__(self, master, status, location, orientation, options):
        self.master = master
        self.status = status
        self.location = location
        self.orientation = orientation
        self.options = options


class Net:
    __slots__ = ("pins", "options", "digests", "counts", "length")

    def __init__(self, pins, options, routing):
        self.pins = pins
        self.options = options
        self.digests, self.counts, self.length = routing.summary()


class Design:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.rows = {}
        self.tracks = []
        self.grid = []
        self.sections = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}

    def die(self):
        tokens = self.header["DIEAREA"].split()
        numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
        return numbers

    def units(self):
        return int(self.header["UNITS"].split()[-1])


def component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ReadError("%s: unreadable component %s" % (where, " ".join(tokens[:6])))
    name, master = clean(tokens[1]), tokens[2]
    status = "UNPLACED"
    location = None
    orientation = None
    options = []
    index = 3
    count = len(tokens)
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise ReadError("%s: unreadable component %s at %r" % (where, name, tokens[index]))
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENT:
            status = keyword
            if keyword != "UNPLACED":
                place, index = point(tokens, index, None, where)
                if place[2] is not None or index >= count or tokens[index] not in ORIENTATIONS:
                    raise ReadError("%s: component %s has no placement and orientation" % (where, name))
                location = place[:2]
                orientation = tokens[index]
                index += 1
            continue
        following = index
        while following < count and tokens[following] != "+":
            following += 1
        if keyword not in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY", "REGION", "EEQMASTER",
                           "MASKSHIFT", "GENERATE"):
            raise ReadError("%s: component %s has an unknown option + %s" % (where, name, keyword))
        options.append(" ".join(tokens[index - 1:following]))
        index = following
    return name, Component(master, status, location, orientation, " ".join(options))


def net(tokens, vias, special, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ReadError("%s: unreadable net %s" % (where, " ".join(tokens[:6])))
    name = clean(tokens[1])
    where = "%s (net %s)" % (where, name)
    pins = set()
    index = 2
    count = len(tokens)
    while index < count and tokens[index] == "(":
        close = tokens.index(")", index)
        inside = tokens[index + 1:close]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            raise ReadError("%s: unreadable connection %s" % (where, " ".join(tokens[index:close + 1])))
        pins.add((clean(inside[0]), inside[1]))
        index = close + 1
    routing = Routing()
    options = []
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise ReadError("%s: unreadable text at %r" % (where, tokens[index]))
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTING:
            index = route_paths(tokens, index, routing, vias, special, where)
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            index = special_shapes(tokens, index, routing, keyword, where)
        elif keyword in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PROPERTY", "ESTCAP", "ORIGINAL",
                         "PATTERN", "FREQUENCY", "XTALK", "FIXEDBUMP", "SHIELDNET", "VOLTAGE"):
            following = index
            while following < count and tokens[following] != "+":
                following += 1
            options.append(" ".join(tokens[index - 1:following]))
            index = following
        else:
            raise ReadError("%s: unknown option + %s" % (where, keyword))
    return name, Net(frozenset(pins), " ".join(options), routing)


def read_def(path, lef_vias=None):
    design = Design(path)
    design.vias = dict(lef_vias or {})
    declared = {}
    found = set()
    for number, section, tokens in statements(path):
        where = "%s:%d" % (path, number)
        if section == "header":
            if len(tokens) != 2 and tokens[0] != "PROPERTYDEFINITIONS" or len(tokens) == 2 and not tokens[1].isdigit():
                raise ReadError("%s: unreadable section header %s" % (where, " ".join(tokens)))
            if tokens[0] in found:
                raise ReadError("%s: a second %s section" % (where, tokens[0]))
            found.add(tokens[0])
            declared[tokens[0]] = int(tokens[1]) if len(tokens) == 2 else None
            design.sections.setdefault(tokens[0], [])
            continue
        if section is None:
            keyword = tokens[0]
            if keyword not in SINGLE_STATEMENTS:
                raise ReadError("%s: unknown statement %s" % (where, " ".join(tokens[:6])))
            found.add(keyword)
            text = " ".join(tokens)
            if keyword == "ROW":
                if len(tokens) < 2 or tokens[1] in design.rows:
                    raise ReadError("%s: unreadable or repeated row %s" % (where, text[:60]))
                design.rows[tokens[1]] = text
            elif keyword == "TRACKS":
                design.tracks.append(text)
            elif keyword == "GCELLGRID":
                design.grid.append(text)
            else:
                design.header[keyword] = text
            continue
        if section == "COMPONENTS":
            name, item = component(tokens, where)
            if name in design.components:
                raise ReadError("%s: component %s appears twice" % (where, name))
            design.components[name] = item
        elif section in ("NETS", "SPECIALNETS"):
            name, item = net(tokens, design.vias, section == "SPECIALNETS", where)
            table = design.nets if section == "NETS" else design.special_nets
            if name in table:
                raise ReadError("%s: net %s appears twice in %s" % (where, name, section))
            table[name] = item
        elif section == "PINS":
            if tokens[0] != "-" or len(tokens) < 2:
                raise ReadError("%s: unreadable pin %s" % (where, " ".join(tokens[:6])))
            name = clean(tokens[1])
            if name in design.pins:
                raise ReadError("%s: pin %s appears twice" % (where, name))
            design.pins[name] = " ".join(tokens)
        else:
            if tokens[0] != "-" and section != "PROPERTYDEFINITIONS":
                raise ReadError("%s: unreadable statement in %s: %s" % (where, section, " ".join(tokens[:6])))
            if section == "VIAS":
                layers = []
                for position, token in enumerate(tokens):
                    if token == "LAYERS" and tokens[position - 1] == "+":
                        layers = tokens[position + 1:position + 4]
                    elif token == "RECT" and tokens[position - 1] == "+" and tokens[position + 1] not in layers:
                        layers.append(tokens[position + 1])
                if layers:
                    design.vias[tokens[1]] = layers
            design.sections[section].append(" ".join(tokens))
    missing = [name for name in REQUIRED if name not in found]
    if missing:
        raise ReadError("%s has no %s" % (path, ", ".join(missing)))
    listed = {"COMPONENTS": len(design.components), "PINS": len(design.pins), "NETS": len(design.nets),
              "SPECIALNETS": len(design.special_nets)}
    for section, number in declared.items():
        count = listed.get(section, len(design.sections.get(section, [])))
        if number is not None and number != count:
            raise ReadError("%s declares %d in %s and lists %d" % (path, number, section, count))
    return design


def read_components(path):
    """Components and the distance unit of a DEF, read up to the end of its COMPONENTS section."""
    components = {}
    units = None
    declared = None
    for number, section, tokens in statements(path):
        where = "%s:%d" % (path, number)
        if section is None and tokens[0] == "UNITS":
            units = int(tokens[-1])
        elif section == "header" and tokens[0] == "COMPONENTS":
            declared = int(tokens[1])
        elif section == "COMPONENTS":
            name, item = component(tokens, where)
            components[name] = item
        elif declared is not None:
            break
    if units is None or declared is None:
        raise ReadError("%s has no UNITS or no COMPONENTS section" % path)
    if declared != len(components):
        raise ReadError("%s declares %d components and lists %d" % (path, declared, len(components)))
    return components, units


def centre(item, macros, units):
    width, height = macros[item.master].size
    if item.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item.location[0] / units + width / 2, item.location[1] / units + height / 2)
