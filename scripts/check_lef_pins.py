#!/usr/bin/env python3
# Abstract pins against release 1.1

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent
REFERENCE = ROOT / "tests" / "lef" / "release_1_1_pins.lef"
LIBRARY_STATEMENTS = ("BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
LIBRARY_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")
BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END")
SHAPES = ("RECT", "POLYGON", "PATH")
SUPPLY_USES = ("POWER", "GROUND")
LISTED = 50


class LefError(Exception):
    pass


def say(message):
    print(f"check_lef_pins: {message}", flush=True)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    if not value.is_finite():
        return token
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for token in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
                    if token.startswith("#"):
                        break
                    self.items.append((token, line_number))
        self.position = 0

    def where(self):
        if self.position < len(self.items):
            return f"{self.path}:{self.items[self.position][1]}"
        return f"{self.path}: end of file"

    def peek(self):
        if self.position >= len(self.items):
            raise LefError(f"{self.where()}: the file ends inside a section")
        return self.items[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise LefError(f"{self.where()}: '{expected}' expected, found '{token}'")
        self.position += 1
        return token

    def statement(self):
        where = self.where()
        words = []
        while True:
            token = self.take()
            if token == ";":
                break
            if token in BLOCK_WORDS and words:
                raise LefError(f"{where}: statement '{' '.join(words)}' has no ';'")
            words.append(token)
        if not words:
            raise LefError(f"{where}: empty statement")
        return [words[0]] + [number(word) for word in words[1:]]

    def skip_block(self, name):
        while not (self.peek() == "END" and self.position + 1 < len(self.items)
                   and self.items[self.position + 1][0] == name):
            self.position += 1
        self.take("END")
        self.take(name)


# Read one PORT
# A shape is kept with the layer that it lies on, so that a LAYER statement
# repeated without shapes changes nothing.
def read_port(tokens):
    items = []
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        elif words[0] in SHAPES:
            if layer is None:
                raise LefError(f"{tokens.where()}: {words[0]} before any LAYER")
            items.append((layer, " ".join(words)))
        else:
            items.append((None, " ".join(words)))
    tokens.take("END")
    return items


def item_text(item):
    if item is None:
        return "nothing"
    layer, statement = item
    return statement if layer is None else f"{statement} on {layer}"


# Read one PIN with its statements and ports in file order
def read_pin(tokens, name):
    pin = {"name": name, "statements": [], "ports": []}
    while True:
        token = tokens.peek()
        if token == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens))
        elif token == "END":
            tokens.take()
            tokens.take(name)
            break
        else:
            pin["statements"].append(" ".join(tokens.statement()))
    uses = [statement.split()[1] for statement in pin["statements"] if statement.startswith("USE ")]
    pin["supply"] = bool(uses) and uses[0] in SUPPLY_USES
    return pin


# Read the library statements and the one macro
def read_lef(path, macro_name=None):
    tokens = Tokens(path)
    library = []
    macros = []
    while tokens.position < len(tokens.items):
        token = tokens.peek()
        if token == "MACRO":
            tokens.take()
            name = tokens.take()
            macros.append(read_macro(tokens, name))
        elif token == "END":
            tokens.take()
            tokens.take("LIBRARY")
            break
        elif token in LIBRARY_BLOCKS:
            tokens.take()
            if token == "UNITS":
                while tokens.peek() != "END":
                    library.append("UNITS " + " ".join(tokens.statement()))
                tokens.take("END")
                tokens.take("UNITS")
            else:
                tokens.skip_block(token)
        else:
            words = tokens.statement()
            if words[0] == "VERSION":
                continue
            if words[0] not in LIBRARY_STATEMENTS:
                raise LefError(f"{path}: unexpected library statement '{' '.join(words)}'")
            library.append(" ".join(words))
    if tokens.position != len(tokens.items):
        raise LefError(f"{tokens.where()}: text after END LIBRARY")
    if macro_name is not None:
        macros = [macro for macro in macros if macro["name"] == macro_name]
    if len(macros) != 1:
        found = "no macro" if not macros else f"{len(macros)} macros"
        raise LefError(f"{path}: {found}{'' if macro_name is None else ' named ' + macro_name}, one expected")
    macro = macros[0]
    macro["library"] = library
    return macro


def read_macro(tokens, name):
    macro = {"name": name, "header": [], "pins": [], "obstructions": 0}
    while True:
        token = tokens.peek()
        if token == "PIN":
            tokens.take()
            macro["pins"].append(read_pin(tokens, tokens.take()))
        elif token == "OBS":
            tokens.take()
            while tokens.peek() != "END":
                tokens.statement()
                macro["obstructions"] += 1
            tokens.take("END")
        elif token == "END":
            tokens.take()
            tokens.take(name)
            return macro
        else:
            macro["header"].append(" ".join(tokens.statement()))


# Compare two lists of statements keyed by their first word
def compare_statements(label, found, reference):
    differences = []
    if found == reference:
        return differences
    found_keys = [statement.split()[0] for statement in found]
    reference_keys = [statement.split()[0] for statement in reference]
    for key in dict.fromkeys(reference_keys + found_keys):
        have = [statement for statement in found if statement.split()[0] == key]
        want = [statement for statement in reference if statement.split()[0] == key]
        if have != want:
            differences.append(f"{label}: {' / '.join(have) or key + ' absent'}, "
                               f"reference {' / '.join(want) or key + ' absent'}")
    if not differences:
        differences.append(f"{label}: statements in the order {' '.join(found_keys)}, "
                           f"reference {' '.join(reference_keys)}")
    return differences


def compare_pin(pin, reference):
    label = f"{'supply pin' if reference['supply'] else 'pin'} {pin['name']}"
    differences = compare_statements(label, pin["statements"], reference["statements"])
    if len(pin["ports"]) != len(reference["ports"]):
        differences.append(f"{label}: {len(pin['ports'])} ports, reference {len(reference['ports'])}")
    for index, (port, wanted) in enumerate(zip(pin["ports"], reference["ports"]), 1):
        if port == wanted:
            continue
        for position in range(max(len(port), len(wanted))):
            have = port[position] if position < len(port) else None
            want = wanted[position] if position < len(wanted) else None
            if have != want:
                differences.append(f"{label}: port {index} item {position + 1} is {item_text(have)}, "
                                   f"reference {item_text(want)}")
    return differences


def compare(macro, reference):
    differences = []
    differences += compare_statements("library", macro["library"], reference["library"])
    if macro["name"] != reference["name"]:
        differences.append(f"macro {macro['name']}, reference {reference['name']}")
    differences += compare_statements(f"macro {macro['name']}", macro["header"], reference["header"])

    # Compare the pin names and their order
    names = [pin["name"] for pin in macro["pins"]]
    wanted = [pin["name"] for pin in reference["pins"]]
    for name in wanted:
        if name not in names:
            differences.append(f"pin {name} missing")
    for name in names:
        if name not in wanted:
            differences.append(f"pin {name} not in the reference")
    for duplicate in sorted({name for name in names if names.count(name) > 1}):
        differences.append(f"pin {duplicate} defined {names.count(duplicate)} times")
    common = [name for name in names if name in wanted]
    common_wanted = [name for name in wanted if name in names]
    if common != common_wanted:
        for position, (have, want) in enumerate(zip(common, common_wanted), 1):
            if have != want:
                differences.append(f"pin order: pin {position} of the common pins is {have}, reference {want}")

    # Compare each pin with the reference pin of its name
    by_name = {pin["name"]: pin for pin in reference["pins"]}
    for pin in macro["pins"]:
        if pin["name"] in by_name:
            differences += compare_pin(pin, by_name[pin["name"]])
    return differences


def summary(macro):
    supplies = [pin for pin in macro["pins"] if pin["supply"]]
    shapes = sum(1 for pin in supplies for port in pin["ports"] for layer, _ in port
                 if layer is not None and layer.split()[0] in ("M8", "M9"))
    return (f"macro {macro['name']}, {len(macro['pins']) - len(supplies)} signal pins, "
            f"{len(supplies)} supply pins ({' '.join(pin['name'] for pin in supplies)}) "
            f"with {shapes} shapes on M8 and M9")


# Write the reference in LEF form
# Only the sections that a drop-in keeps are written, with numbers in their
# shortest form. The obstructions are left out.
def write_reference(macro, path, source):
    lines = [
        f"# Generated by scripts/check_lef_pins.py --write-reference {shown(path)} from {source}.",
        "# It holds the MACRO header and the signal and supply pins in file order, without obstructions.",
        "VERSION 5.8 ;",
    ]
    units = [statement[len("UNITS "):] for statement in macro["library"] if statement.startswith("UNITS ")]
    lines += [f"{statement} ;" for statement in macro["library"] if not statement.startswith("UNITS ")]
    if units:
        lines += ["UNITS"] + [f"  {statement} ;" for statement in units] + ["END UNITS"]
    lines += ["", f"MACRO {macro['name']}"]
    lines += [f"  {statement} ;" for statement in macro["header"]]
    for pin in macro["pins"]:
        lines.append(f"  PIN {pin['name']}")
        lines += [f"    {statement} ;" for statement in pin["statements"]]
        for port in pin["ports"]:
            lines.append("    PORT")
            current = None
            for layer, statement in port:
                if layer is None:
                    lines.append(f"      {statement} ;")
                    continue
                if layer != current:
                    current = layer
                    lines.append(f"      LAYER {layer} ;")
                lines.append(f"        {statement} ;")
            lines.append("    END")
        lines.append(f"  END {pin['name']}")
    lines += [f"END {macro['name']}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        description="Compare a LEF abstract's MACRO header, pins and supply pins with a reference.")
    parser.add_argument("lef", help="LEF abstract to check, or to write the reference from")
    parser.add_argument("--reference", default=str(REFERENCE), help="reference, default %(default)s")
    parser.add_argument("--macro", help="macro to read, default the only one in the file")
    parser.add_argument("--write-reference", metavar="FILE", help="write FILE from the LEF instead of comparing")
    parser.add_argument("--source", help="what the LEF is, for the reference's header line")
    arguments = parser.parse_args()

    try:
        say(f"reading {shown(arguments.lef)}")
        macro = read_lef(arguments.lef, arguments.macro)
        say(f"{summary(macro)}, {macro['obstructions']} obstruction statements not compared")

        # Write the reference
        if arguments.write_reference:
            if not arguments.source:
                parser.error("--write-reference needs --source")
            write_reference(macro, arguments.write_reference, arguments.source)
            if compare(read_lef(arguments.write_reference, arguments.macro), macro):
                raise LefError(f"{arguments.write_reference} does not read back as written")
            say(f"wrote {shown(arguments.write_reference)}")
            return 0

        say(f"reading the reference {shown(arguments.reference)}")
        reference = read_lef(arguments.reference, arguments.macro)
        say(summary(reference))
    except (OSError, LefError) as error:
        say(f"FAIL cannot check, {error}")
        return 2

    # Compare
    differences = compare(macro, reference)
    if differences:
        plural = "" if len(differences) == 1 else "s"
        say(f"FAIL {len(differences)} difference{plural} from {shown(arguments.reference)}")
        for difference in differences[:LISTED]:
            print(f"  {difference}")
        if len(differences) > LISTED:
            print(f"  and {len(differences) - LISTED} more")
        return 1
    say(f"PASS header, {len(macro['pins'])} pins in order and supply pins equal {shown(arguments.reference)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
