"""Prints the value of an integer parameter of one scope of a compiled design.

    python3 parameter.py design.vvp porpoise_fec_xcheck.dut MATCH_UNITS
"""
import sys

from clock_gates import read_scopes, scope_path


def main(compiled, path, name):
    scopes = read_scopes(compiled)
    found = [parameters for key, (_, _, _, parameters) in scopes.items() if scope_path(scopes, key) == path]
    if len(found) != 1:
        sys.exit(f'{len(found)} scopes named {path} in {compiled}')
    if name not in found[0]:
        sys.exit(f'no integer parameter {name} in {path} of {compiled}')
    if found[0][name] is None:
        sys.exit(f'{path}.{name} is not a known integer in {compiled}')
    print(found[0][name])


if __name__ == '__main__':
    main(*sys.argv[1:])
