#!/usr/bin/env python3
"""Hold one LEF view of the block to another at the boundary.

The parent places either speed grade in the same spot, so the grade's
abstract must match the release's where the parent sees it: the macro's
class, origin and size, every pin with its direction, use, layers and
shapes, and the obstructions on the layers that the parent routes over the
block (M8 and M9 by default). Exit 0 when they match, 1 when they differ,
2 when a view can't be read.
"""
import argparse
import re
import sys


class LefError(Exception):
    pass


def read_macro(path):
    """Return the macro's header fields, pins and obstructions by layer."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError('%s: %s' % (path, error))
    lines = [line.split('#', 1)[0].strip() for line in text.splitlines()]
    lines = [line for line in lines if line]
    macros = [line.split()[1] for line in lines if line.startswith('MACRO ')]
    if len(macros) != 1:
        raise LefError('%s: %d macros, expected one' % (path, len(macros)))
    header = {}
    pins = {}
    obstructions = {}
    index = 0
    while not lines[index].startswith('MACRO '):
        index += 1
    index += 1
    while index < len(lines):
        words = lines[index].rstrip(';').split()
        key = words[0]
        if key == 'END' and len(words) > 1 and words[1] == macros[0]:
            break
        if key in ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE'):
            header[key] = ' '.join(words[1:])
            index += 1
        elif key == 'PIN':
            name = words[1]
            pin = {'DIRECTION': None, 'USE': None, 'shapes': set()}
            layer = None
            index += 1
            while not (lines[index].split()[0] == 'END' and lines[index].split()[1:] == [name]):
                words = lines[index].rstrip(';').split()
                if words[0] in ('DIRECTION', 'USE', 'SHAPE'):
                    pin[words[0]] = ' '.join(words[1:])
                elif words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] in ('RECT', 'POLYGON'):
                    if layer is None:
                        raise LefError('%s: pin %s has a shape before its layer' % (path, name))
                    pin['shapes'].add((layer, words[0], tuple(float(value) for value in words[1:])))
                elif words[0] not in ('PORT', 'END'):
                    raise LefError('%s: pin %s: unread line "%s"' % (path, name, lines[index]))
                index += 1
                if index >= len(lines):
                    raise LefError('%s: pin %s has no end' % (path, name))
            if name in pins:
                raise LefError('%s: pin %s twice' % (path, name))
            pins[name] = pin
            index += 1
        elif key == 'OBS':
            layer = None
            index += 1
            while lines[index].rstrip(';').split() != ['END']:
                words = lines[index].rstrip(';').split()
                if words[0] == 'LAYER':
                    layer = words[1]
                    obstructions.setdefault(layer, set())
                elif words[0] in ('RECT', 'POLYGON') and layer is not None:
                    obstructions[layer].add((words[0], tuple(float(value) for value in words[1:])))
                else:
                    raise LefError('%s: obstruction: unread line "%s"' % (path, lines[index]))
                index += 1
            index += 1
        else:
            raise LefError('%s: unread line "%s"' % (path, lines[index]))
    else:
        raise LefError('%s: macro %s has no end' % (path, macros[0]))
    return macros[0], header, pins, obstructions


def describe(shapes):
    return ', '.join('%s %s %s' % (shape[0], shape[1], ' '.join('%g' % value for value in shape[2]))
                     for shape in sorted(shapes)[:3]) + (' ...' if len(shapes) > 3 else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference', help='the released LEF view')
    parser.add_argument('view', help='the LEF view held to it')
    parser.add_argument('--obstruction-layers', nargs='+', default=['M8', 'M9'])
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        view = read_macro(args.view)
    except (LefError, IndexError, ValueError) as error:
        print('check_lef_boundary: cannot read: %s' % error)
        return 2

    faults = []
    if reference[0] != view[0]:
        faults.append('macro %s, the reference has %s' % (view[0], reference[0]))
    for key in sorted(set(reference[1]) | set(view[1])):
        if reference[1].get(key) != view[1].get(key):
            faults.append('%s is %s, the reference has %s' % (key, view[1].get(key), reference[1].get(key)))
    for name in sorted(set(reference[2]) - set(view[2])):
        faults.append('pin %s is missing' % name)
    for name in sorted(set(view[2]) - set(reference[2])):
        faults.append('pin %s is not in the reference' % name)
    for name in sorted(set(reference[2]) & set(view[2])):
        old, new = reference[2][name], view[2][name]
        for key in ('DIRECTION', 'USE', 'SHAPE'):
            if old.get(key) != new.get(key):
                faults.append('pin %s: %s %s, the reference has %s' % (name, key, new.get(key), old.get(key)))
        if old['shapes'] != new['shapes']:
            faults.append('pin %s: shapes %s, the reference has %s' % (
                name, describe(new['shapes'] - old['shapes']), describe(old['shapes'] - new['shapes'])))
    for layer in args.obstruction_layers:
        old = reference[3].get(layer)
        new = view[3].get(layer)
        if old is None:
            print('check_lef_boundary: the reference has no obstruction on %s' % layer)
            return 2
        if old != new:
            faults.append('obstruction on %s differs: %d shapes, the reference has %d' % (
                layer, len(new or ()), len(old)))
    for fault in faults:
        print('FAIL ' + fault)
    pin_shapes = sum(len(pin['shapes']) for pin in reference[2].values())
    print('check_lef_boundary: %s against %s: %d pins, %d pin shapes, obstructions on %s: %s' % (
        args.view, args.reference, len(reference[2]), pin_shapes, ' '.join(args.obstruction_layers),
        '%d faults' % len(faults) if faults else 'the same'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
