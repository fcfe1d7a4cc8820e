#!/usr/bin/env python3
"""Compare GDSII streams apart from their timestamps.

The streamer stamps the library and every structure with the time of
writing (the BGNLIB and BGNSTR records), so two streams of one layout differ
in those bytes alone. This reads each stream record by record, blanks the
timestamps, and compares the rest byte for byte. It prints each file's
checksum as written and with the timestamps blanked. With --expect, every
file is held to a recorded checksum without timestamps instead. Exit 0 when
every file equals the reference, 1 when one differs, 2 when one can't be
read.
"""
import argparse
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


class GdsError(Exception):
    pass


def masked(path):
    """Return the raw checksum, the masked checksum and the record count."""
    try:
        with open(path, 'rb') as handle:
            data = handle.read()
    except OSError as error:
        raise GdsError(str(error))
    raw = hashlib.sha256(data).hexdigest()
    digest = hashlib.sha256()
    position = 0
    records = 0
    ended = False
    while position < len(data):
        if ended:
            # Anything after ENDLIB may only be padding.
            if data[position:].strip(b'\0'):
                raise GdsError('%s: data after the end of the library' % path)
            break
        if position + 4 > len(data):
            raise GdsError('%s: record header cut off at byte %d' % (path, position))
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise GdsError('%s: record of length %d at byte %d' % (path, length, position))
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise GdsError('%s: timestamp record of length %d at byte %d' % (path, length, position))
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        ended = kind == ENDLIB
        position += length
    if not ended:
        raise GdsError('%s: no end of library' % path)
    return raw, digest.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('files', nargs='+', help='the reference first, unless --expect gives its checksum')
    parser.add_argument('--expect', help='a recorded sha256 of the reference without timestamps')
    args = parser.parse_args()
    if args.expect is None and len(args.files) < 2:
        parser.error('give a reference and a file, or --expect and a file')
    if args.expect is not None and (len(args.expect) != 64 or args.expect.strip('0123456789abcdef')):
        parser.error('--expect takes a sha256 in 64 hex digits')
    reference = args.files[0] if args.expect is None else None
    results = []
    for path in args.files:
        try:
            results.append((path,) + masked(path))
        except GdsError as error:
            print('compare_gds: cannot read: %s' % error)
            return 2
    expected = args.expect if reference is None else results[0][2]
    status = 0
    for path, raw, digest, records in results:
        same = digest == expected
        status = status if same else 1
        print('%s  %d records  sha256 %s  without timestamps %s  %s' % (
            path, records, raw, digest, 'reference' if path == reference else
            ('the same apart from timestamps' if same else 'DIFFERS')))
    return status


if __name__ == '__main__':
    sys.exit(main())
