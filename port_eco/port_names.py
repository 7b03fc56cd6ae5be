#!/usr/bin/env python3
# ==========================================================================
# port_names.py
# Name check of the layout patch on its own
# ==========================================================================

# Judges, as the patch does before it binds a new module, whether the cells
# of each level of an old synthesis lie in a layout under their names with
# their function. Exits with 1 where a level falls short.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Judge the names of levels of an old synthesis against a layout.')
    parser.add_argument('--old-synth', required=True)
    parser.add_argument('--layout', required=True, help='netlist that the layout stage writes, 5_port_start.netlist')
    parser.add_argument('level', nargs='+')
    args = parser.parse_args()
    layout = port_patch.read_layout(args.layout)
    for level in args.level:
        port_patch.check_names(args.old_synth, level, layout)


if __name__ == '__main__':
    main()
