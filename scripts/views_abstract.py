import re
from decimal import Decimal, InvalidOperation

import klayout.db as db


class Abstract:
    def __init__(self, path, macro):
        self.path = path
        self.units = None
        self.properties = {}
        self.pins = {}
        self.obstructions = {}
        self.words = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
        self.position = 0
        found = False
        while self.position < len(self.words):
            keyword = self.take()
            if keyword == "UNITS":
                self.read_units()
            elif keyword == "MACRO":
                name = self.take()
                if name == macro:
                    self.read_macro(name)
                    found = True
                else:
                    self.skip_macro(name)
            elif keyword == "END" and self.take() == "LIBRARY":
                break
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            else:
                self.unread(" ".join(self.words[self.position - 1:self.position + 5]))
        if self.units is None:
            raise ValueError(f"{path}: no database units")
        if not found:
            raise ValueError(f"{path}: no macro {macro}")
        if "SIZE" not in self.properties:
            raise ValueError(f"{path}: macro {macro} has no SIZE")

    def take(self):
        if self.position >= len(self.words):
            raise ValueError(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def unread(self, text):
        raise ValueError(f"{self.path}: unread statement {text}")

    def read_units(self):
        while (keyword := self.take()) != "END":
            words = self.statement()
            if keyword == "DATABASE" and words[0] == "MICRONS":
                self.units = int(words[1])
        if self.take() != "UNITS":
            raise ValueError(f"{self.path}: UNITS is not closed")

    def skip_macro(self, name):
        while not (self.take() == "END" and self.words[self.position:self.position + 1] == [name]):
            pass
        self.position += 1

    def read_macro(self, name):
        if self.units is None:
            raise ValueError(f"{self.path}: macro {name} comes before the database units")
        while True:
            keyword = self.take()
            if keyword == "END":
                if self.take() != name:
                    raise ValueError(f"{self.path}: macro {name} is not closed")
                return
            if keyword == "PIN":
                self.read_pin(self.take())
            elif keyword == "OBS":
                for layer, shape in self.read_geometry():
                    self.obstructions.setdefault(layer, []).append(shape)
            else:
                self.properties.setdefault(keyword, []).append(tuple(number(word) for word in self.statement()))

    def read_pin(self, name):
        if name in self.pins:
            raise ValueError(f"{self.path}: pin {name} is given twice")
        pin = {"attributes": {}, "ports": []}
        self.pins[name] = pin
        while True:
            keyword = self.take()
            if keyword == "END":
                if self.take() != name:
                    raise ValueError(f"{self.path}: pin {name} is not closed")
                pin["ports"].sort()
                return
            if keyword == "PORT":
                pin["ports"].append(tuple(sorted(self.read_geometry())))
            else:
                pin["attributes"].setdefault(keyword, []).append(tuple(self.statement()))

    def read_geometry(self):
        shapes = []
        layer = None
        while (keyword := self.take()) != "END":
            words = self.statement()
            if keyword == "LAYER":
                if len(words) != 1:
                    self.unread(f"LAYER {' '.join(words)}")
                layer = words[0]
                continue
            if keyword not in ("RECT", "POLYGON") or layer is None:
                self.unread(f"{keyword} {' '.join(words)}")
            mask = 0
            if words[0] == "MASK":
                mask = int(words[1])
                words = words[2:]
            values = [self.grid(word) for word in words]
            if keyword == "RECT":
                if len(values) != 4:
                    self.unread(f"RECT {' '.join(words)}")
                x1, y1, x2, y2 = values
                values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif len(values) < 6 or len(values) % 2:
                self.unread(f"POLYGON {' '.join(words)}")
            shapes.append((layer, (keyword, mask, tuple(values))))
        return shapes

    def grid(self, word):
        try:
            scaled = Decimal(word) * self.units
        except InvalidOperation:
            raise ValueError(f"{self.path}: {word} is not a number") from None
        if scaled != scaled.to_integral_value():
            raise ValueError(f"{self.path}: {word} um is off the grid of {self.units} units per um")
        return int(scaled)

    def outline(self):
        size = self.properties["SIZE"][0]
        if len(size) != 3 or size[1] != "BY":
            raise ValueError(f"{self.path}: unread SIZE {size}")
        return db.Box(0, 0, self.grid(size[0]), self.grid(size[2]))

    def region(self, layer):
        region = db.Region()
        for kind, _, values in self.obstructions.get(layer, []):
            if kind == "RECT":
                region.insert(db.Box(*values))
            else:
                region.insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]))
        return region.merged()

    def microns(self, value):
        return Decimal(value) / self.units

    def square_microns(self, area):
        return Decimal(area) / (self.units * self.units)


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word
