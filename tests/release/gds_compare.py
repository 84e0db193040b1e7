# Compare two GDS files record by record, with the dates of BGNLIB and BGNSTR left out.
# Used to show that a rebuilt layout equals a released one; exits 1 on any other difference.
import sys
def records(path):
    d = open(path, 'rb').read()
    i = 0
    while i < len(d):
        n = int.from_bytes(d[i:i+2], 'big'); t = d[i+2]
        body = d[i+4:i+n]
        if t in (0x01, 0x05):   # BGNLIB, BGNSTR: twelve 2-byte date fields
            body = b'<dates>'
        yield t, body
        i += n
        if n == 0: break
a = list(records(sys.argv[1])); b = list(records(sys.argv[2]))
dates = sum(1 for t, _ in a if t in (1, 5))
if a == b:
    print(f"same: {len(a)} records, equal apart from the dates of {dates} BGNLIB/BGNSTR records")
else:
    diff = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
    print(f"DIFFERENT: {diff} records differ ({len(a)} and {len(b)} records)"); sys.exit(1)
