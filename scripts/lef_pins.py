#!/usr/bin/env python3
# ====================================================================
# lef_pins.py   Pin shapes and outline of a LEF abstract
# ====================================================================
"""Usage: lef_pins.py extract LEF OUT
       lef_pins.py compare REFERENCE LEF

extract writes the MACRO's name, SIZE, ORIGIN and pins as one record a
line.  compare reads a LEF the same way and exits 1 on any difference
from a reference written by extract, or on any input it cannot read."""

import argparse
import bisect
import os
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
NUMBER = re.compile(r'[-+]?(\d+(\.\d*)?|\.\d+)$')

# Top-level LEF statements
SIMPLE = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID',
          'USEMINSPACING', 'CLEARANCEMEASURE', 'FIXEDMASK', 'NOWIREEXTENSIONATPIN', 'MAXVIASTACK'}
KEYWORD_BLOCKS = {'UNITS', 'PROPERTYDEFINITIONS', 'SPACING'}
NAMED_BLOCKS = {'SITE', 'LAYER', 'VIA', 'VIARULE', 'NONDEFAULTRULE'}

# MACRO statements that are read past
MACRO_IGNORED = {'CLASS', 'FOREIGN', 'SYMMETRY', 'SITE', 'SOURCE', 'EEQ', 'LEQ', 'PROPERTY', 'FIXEDMASK'}

DIRECTIONS = {('INPUT',), ('OUTPUT',), ('OUTPUT', 'TRISTATE'), ('INOUT',), ('FEEDTHRU',)}
USES = {('SIGNAL',), ('ANALOG',), ('POWER',), ('GROUND',), ('CLOCK',)}
SHAPES = {'RECT', 'POLYGON'}


class InputError(Exception):
    pass


def value(token):
    return Decimal(token) if NUMBER.match(token) else token


def key_of(tokens):
    return tuple(value(token) for token in tokens)


def read_text(path):
    try:
        return Path(path).read_text()
    except UnicodeDecodeError:
        raise InputError('not a text file') from None


# Adds the file to an input error
def reading(path, read):
    try:
        return read(path)
    except InputError as error:
        raise InputError(f'{path}: {error}') from None


# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = Counter()
        self.text = {}

    def add_shape(self, tokens):
        key = key_of(tokens)
        self.shapes[key] += 1
        self.text[key] = ' '.join(tokens)


class Abstract:
    def __init__(self):
        self.macro = None
        self.size = None
        self.origin = None
        self.pins = {}

    def lines(self):
        lines = [f'MACRO {self.macro}', 'SIZE ' + ' '.join(self.size), 'ORIGIN ' + ' '.join(self.origin)]
        for name in sorted(self.pins):
            pin = self.pins[name]
            lines.append(f'PIN {name} DIRECTION ' + ' '.join(pin.direction or ('-',)))
            lines.append(f'PIN {name} USE ' + ' '.join(pin.use or ('-',)))
            for key in sorted(pin.shapes, key=sort_key):
                lines.extend([f'PIN {name} {pin.text[key]}'] * pin.shapes[key])
        return lines

    def shape_count(self):
        return sum(sum(pin.shapes.values()) for pin in self.pins.values())


# Decimals and words do not order against each other, so each token sorts
# as a pair of kind and value
def sort_key(key):
    return tuple((0, token, '') if isinstance(token, Decimal) else (1, 0, token) for token in key)


# --------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------

class LefReader:
    def __init__(self, path):
        text = read_text(path)
        breaks = [at for at, char in enumerate(text) if char == '\n']
        self.tokens = []
        for match in TOKEN.finditer(text):
            if not match.group().startswith('#'):
                self.tokens.append((match.group(), bisect.bisect_left(breaks, match.start()) + 1))
        self.at = 0

    def line(self):
        return self.tokens[max(self.at - 1, 0)][1] if self.tokens else 1

    def error(self, message):
        return InputError(f'line {self.line()}: {message}')

    def done(self):
        return self.at >= len(self.tokens)

    def next(self, inside):
        if self.done():
            raise self.error(f'the file ends inside {inside}')
        token = self.tokens[self.at][0]
        self.at += 1
        return token

    def statement(self, inside):
        words = []
        while True:
            token = self.next(inside)
            if token == ';':
                return words
            words.append(token)

    def skip_to(self, inside, *ending):
        while True:
            if self.next(inside) == ending[0] and (len(ending) == 1 or self.next(inside) == ending[1]):
                return

    def numbers(self, words, count, what):
        if len(words) != count or not all(NUMBER.match(word) for word in words):
            raise self.error(f'{what} {" ".join(words)} not understood')
        return words

    # Library
    def read(self):
        macros = []
        while not self.done():
            word = self.next('the library')
            if word == 'END':
                if self.next('the library') != 'LIBRARY':
                    raise self.error('END outside a section')
                break
            if word == 'MACRO':
                macros.append(self.read_macro())
            elif word in SIMPLE:
                self.statement(word)
            elif word in KEYWORD_BLOCKS:
                self.skip_to(word, 'END', word)
            elif word in NAMED_BLOCKS:
                name = self.next(word)
                self.skip_to(f'{word} {name}', 'END', name)
            else:
                raise self.error(f'{word} not understood')
        if len(macros) != 1:
            raise InputError(f'{len(macros)} MACROs, an abstract has exactly one')
        return macros[0]

    # Only the pins and the outline are kept.  Obstructions, antenna
    # values, FOREIGN and the other MACRO statements are read past,
    # because a new release may change them without moving a pin.
    def read_macro(self):
        abstract = Abstract()
        abstract.macro = self.next('MACRO')
        inside = f'MACRO {abstract.macro}'
        while True:
            word = self.next(inside)
            if word == 'END':
                name = self.next(inside)
                if name != abstract.macro:
                    raise self.error(f'{inside} ends with END {name}')
                break
            if word == 'PIN':
                pin = self.read_pin()
                if pin.name in abstract.pins:
                    raise self.error(f'PIN {pin.name} appears twice')
                abstract.pins[pin.name] = pin
            elif word == 'SIZE':
                words = self.statement('SIZE')
                if abstract.size or len(words) != 3 or words[1] != 'BY':
                    raise self.error(f'SIZE {" ".join(words)} not understood')
                self.numbers(words[::2], 2, 'SIZE')
                abstract.size = tuple(words)
            elif word == 'ORIGIN':
                if abstract.origin:
                    raise self.error('ORIGIN appears twice')
                abstract.origin = tuple(self.numbers(self.statement('ORIGIN'), 2, 'ORIGIN'))
            elif word in ('OBS', 'DENSITY'):
                self.skip_to(word, 'END')
            elif word in MACRO_IGNORED:
                self.statement(word)
            else:
                raise self.error(f'{word} not understood in {inside}')
        if not abstract.size:
            raise InputError(f'{inside} has no SIZE')
        if not abstract.pins:
            raise InputError(f'{inside} has no PIN')
        # A MACRO without ORIGIN has its origin at 0 0, so both forms
        # compare equal
        abstract.origin = abstract.origin or ('0', '0')
        return abstract

    def read_pin(self):
        pin = Pin(self.next('PIN'))
        inside = f'PIN {pin.name}'
        ports = []
        while True:
            word = self.next(inside)
            if word == 'END':
                name = self.next(inside)
                if name != pin.name:
                    raise self.error(f'{inside} ends with END {name}')
                break
            if word in ('DIRECTION', 'USE'):
                words = tuple(self.statement(word))
                allowed = DIRECTIONS if word == 'DIRECTION' else USES
                if words not in allowed or getattr(pin, word.lower()):
                    raise self.error(f'{word} {" ".join(words)} not understood in {inside}')
                setattr(pin, word.lower(), words)
            elif word == 'PORT':
                ports.append(self.read_port(inside))
            elif word.startswith('ANTENNA'):
                self.statement(word)
            else:
                raise self.error(f'{word} not understood in {inside}')

        # Shapes sort within a port and ports by their shapes, so the
        # order the layout tool writes them in plays no part
        ports.sort(key=lambda shapes: [sort_key(key_of(shape)) for shape in shapes])
        for index, shapes in enumerate(ports, 1):
            for shape in shapes:
                pin.add_shape(['PORT', str(index)] + shape)
        return pin

    def read_port(self, inside):
        inside = f'PORT of {inside}'
        layer = None
        shapes = []
        while True:
            word = self.next(inside)
            if word == 'END':
                break
            if word == 'LAYER':
                layer = self.statement(word)
                if not layer:
                    raise self.error(f'LAYER without a name in {inside}')
            elif word in SHAPES:
                words = self.statement(word)
                if layer is None:
                    raise self.error(f'{word} before any LAYER in {inside}')
                coordinates = words[2:] if words[:1] == ['MASK'] else words
                count = 4 if word == 'RECT' else len(coordinates)
                if word == 'POLYGON' and (count < 6 or count % 2):
                    raise self.error(f'POLYGON {" ".join(words)} not understood')
                self.numbers(coordinates, count, word)
                shapes.append(['LAYER'] + layer + [word] + words)
            else:
                raise self.error(f'{word} not understood in {inside}')
        if not shapes:
            raise self.error(f'{inside} has no RECT or POLYGON')
        shapes.sort(key=lambda shape: sort_key(key_of(shape)))
        return shapes


def read_lef(path):
    return reading(path, lambda name: LefReader(name).read())


# --------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------

def read_reference(path):
    return reading(path, parse_reference)


def parse_reference(path):
    abstract = Abstract()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue

        def bad():
            return InputError(f'line {number}: {line.strip()} not understood')

        record = words[0]
        if record == 'MACRO' and len(words) == 2 and abstract.macro is None:
            abstract.macro = words[1]
        elif record == 'SIZE' and abstract.size is None:
            if len(words) != 4 or words[2] != 'BY' or not all(NUMBER.match(word) for word in words[1::2]):
                raise bad()
            abstract.size = tuple(words[1:])
        elif record == 'ORIGIN' and abstract.origin is None:
            if len(words) != 3 or not all(NUMBER.match(word) for word in words[1:]):
                raise bad()
            abstract.origin = tuple(words[1:])
        elif record == 'PIN' and len(words) >= 4:
            pin = abstract.pins.setdefault(words[1], Pin(words[1]))
            field, rest = words[2], tuple(words[3:])
            if field in ('DIRECTION', 'USE'):
                allowed = DIRECTIONS if field == 'DIRECTION' else USES
                if getattr(pin, field.lower()) or (rest not in allowed and rest != ('-',)):
                    raise bad()
                setattr(pin, field.lower(), None if rest == ('-',) else rest)
            elif field == 'PORT' and len(words) >= 11 and words[4] == 'LAYER':
                kinds = [word for word in words[6:] if word in SHAPES]
                if len(kinds) != 1 or not NUMBER.match(words[3]):
                    raise bad()
                at = words.index(kinds[0], 6) + 1
                coordinates = words[at + 2:] if words[at:at + 1] == ['MASK'] else words[at:]
                count = 4 if kinds[0] == 'RECT' else max(len(coordinates), 6)
                if len(coordinates) != count or count % 2 or not all(NUMBER.match(word) for word in coordinates):
                    raise bad()
                pin.add_shape(words[2:])
            else:
                raise bad()
        else:
            raise bad()
    for record, present in (('MACRO', abstract.macro), ('SIZE', abstract.size), ('ORIGIN', abstract.origin)):
        if present is None:
            raise InputError(f'no {record} record')
    if not abstract.pins:
        raise InputError('no PIN record')
    return abstract


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

# The same shape on the same layer with every point shifted alike is
# reported as moved, with the shift in x and y
def shape_move(before, after):
    at = next(index for index, token in enumerate(before) if token in SHAPES) + 1
    if before[at:at + 1] == ('MASK',):
        at += 2
    if len(before) != len(after) or before[:at] != after[:at]:
        return None
    dx = {after[index] - before[index] for index in range(at, len(before), 2)}
    dy = {after[index] - before[index] for index in range(at + 1, len(before), 2)}
    if len(dx) == 1 and len(dy) == 1:
        return f'{dx.pop().normalize():f} {dy.pop().normalize():f}'
    return None


def differences(reference, lef):
    found = []
    if reference.macro != lef.macro:
        found.append(f'MACRO: reference {reference.macro}, LEF {lef.macro}')
    for record in ('size', 'origin'):
        old, new = getattr(reference, record), getattr(lef, record)
        if key_of(old) != key_of(new):
            found.append(f'{record.upper()}: reference {" ".join(old)}, LEF {" ".join(new)}')

    for name in sorted(reference.pins.keys() - lef.pins.keys()):
        found.append(f'pin removed: {name}')
    for name in sorted(lef.pins.keys() - reference.pins.keys()):
        found.append(f'pin added: {name}')

    for name in sorted(reference.pins.keys() & lef.pins.keys()):
        old, new = reference.pins[name], lef.pins[name]
        for field in ('direction', 'use'):
            if getattr(old, field) != getattr(new, field):
                words = [' '.join(getattr(pin, field) or ('-',)) for pin in (old, new)]
                found.append(f'pin {name} {field.upper()}: reference {words[0]}, LEF {words[1]}')
        removed = sorted((old.shapes - new.shapes).elements(), key=sort_key)
        added = sorted((new.shapes - old.shapes).elements(), key=sort_key)
        if len(removed) == 1 and len(added) == 1:
            move = shape_move(removed[0], added[0])
            change = f'moved by {move}' if move else 'shape changed'
            found.append(f'pin {name} {change}: reference {old.text[removed[0]]}, LEF {new.text[added[0]]}')
            continue
        for shape in removed:
            found.append(f'pin {name} shape removed: {old.text[shape]}')
        for shape in added:
            found.append(f'pin {name} shape added: {new.text[shape]}')
    return found


# --------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------

def shown(path):
    full = Path(path).resolve()
    return str(full.relative_to(ROOT)) if full.is_relative_to(ROOT) else path


def extract(args):
    abstract = read_lef(args.lef)
    command = f'scripts/lef_pins.py extract {shown(args.lef)} {shown(args.out)}'
    text = f'# Generated by {command}. Do not edit.\n' + '\n'.join(abstract.lines()) + '\n'
    temporary = f'{args.out}.tmp'
    Path(temporary).write_text(text)
    os.replace(temporary, args.out)
    print(f'PASS  {args.out}: {abstract.macro}, {len(abstract.pins)} pins, {abstract.shape_count()} shapes')
    return 0


def compare(args):
    reference = read_reference(args.reference)
    lef = read_lef(args.lef)
    found = differences(reference, lef)
    for difference in found:
        print(f'FAIL  {difference}')
    if found:
        print(f'FAIL  {args.lef}: {len(found)} differences from {args.reference}')
        return 1
    print(f'PASS  {args.lef}: {lef.macro}, {len(lef.pins)} pins, {lef.shape_count()} shapes, '
          f'SIZE {" ".join(lef.size)} and ORIGIN {" ".join(lef.origin)} as in {args.reference}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Pin shapes and outline of a LEF abstract.')
    commands = parser.add_subparsers(dest='command', required=True)
    extract_parser = commands.add_parser('extract', help='write the pin records of a LEF')
    extract_parser.add_argument('lef')
    extract_parser.add_argument('out')
    extract_parser.set_defaults(run=extract)
    compare_parser = commands.add_parser('compare', help='compare a LEF with pin records')
    compare_parser.add_argument('reference')
    compare_parser.add_argument('lef')
    compare_parser.set_defaults(run=compare)
    args = parser.parse_args()

    try:
        return args.run(args)
    except OSError as error:
        print(f'FAIL  {error.filename}: {error.strerror}')
    except InputError as error:
        print(f'FAIL  {error}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
