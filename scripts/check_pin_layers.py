#!/usr/bin/env python3
import argparse
import sys

from check_lef_boundary import LefError, read_macro


# Positions move with the outline, so only layer and size are compared.
def shape_sizes(pin):
    sizes = []
    for layer, kind, values in pin['shapes']:
        if kind != 'RECT' or len(values) != 4:
            raise LefError('a %s shape on %s, only rectangles are read' % (kind, layer))
        x0, y0, x1, y1 = values
        sizes.append((layer, round(abs(x1 - x0), 4), round(abs(y1 - y0), 4)))
    return sorted(sizes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference', help='the released LEF view')
    parser.add_argument('view', help='the LEF view held to it')
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        view = read_macro(args.view)
        old_pins = {name: shape_sizes(pin) for name, pin in reference[2].items()}
        new_pins = {name: shape_sizes(pin) for name, pin in view[2].items()}
    except (LefError, IndexError, ValueError) as error:
        print('check_pin_layers: cannot read: %s' % error)
        return 2

    faults = []
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append('pin %s is missing' % name)
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append('pin %s is not in the reference' % name)
    layers = {}
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = reference[2][name], view[2][name]
        for key in ('DIRECTION', 'USE'):
            if old.get(key) != new.get(key):
                faults.append('pin %s: %s %s, the reference has %s' % (name, key, new.get(key), old.get(key)))
        # Supply pins are the top straps, whose length follows the outline.
        if old.get('USE') in ('POWER', 'GROUND'):
            if {shape[0] for shape in old_pins[name]} != {shape[0] for shape in new_pins[name]}:
                faults.append('supply pin %s on %s, the reference on %s' % (
                    name, ' '.join(sorted({shape[0] for shape in new_pins[name]})),
                    ' '.join(sorted({shape[0] for shape in old_pins[name]}))))
        elif old_pins[name] != new_pins[name]:
            faults.append('pin %s: %s, the reference has %s' % (
                name, ', '.join('%s %g x %g' % shape for shape in new_pins[name]),
                ', '.join('%s %g x %g' % shape for shape in old_pins[name])))
        for layer, _, _ in old_pins[name]:
            layers[layer] = layers.get(layer, 0) + 1
    for fault in faults:
        print('FAIL ' + fault)
    print('check_pin_layers: %s against %s: %d pins (%s): %s' % (
        args.view, args.reference, len(old_pins),
        ', '.join('%d on %s' % (count, layer) for layer, count in sorted(layers.items())),
        '%d faults' % len(faults) if faults else 'the same layers and sizes'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
