#!/usr/bin/env python3
# ============================================================================
# scan_cut_chain.py : deliberate test bug, one scan input left open
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Copy a stitched netlist with one scan input open.')
    parser.add_argument('netlist')
    parser.add_argument('copy')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', default='hawkmoth_ec')
    parser.add_argument('--chain', type=int, default=3)
    args = parser.parse_args()

    # Trace the good netlist and pick the middle flop of the chain
    kinds = scan_chains.load_cell_kinds(args.liberty)
    text = open(args.netlist).read()
    modules = scan_chains.Parser(scan_chains.tokenize_verilog(text)).modules()
    design = scan_chains.Design(modules, args.top, kinds)
    design.finish()
    chain = scan_chains.trace_chain(design, args.chain, 'scan_in', 'scan_out')
    if chain.errors or len(chain.flops) < 3:
        sys.exit(f'scan_cut_chain: chain {args.chain} is not whole in {args.netlist}')
    victim = chain.flops[len(chain.flops) // 2]
    scan_pin = design.kind_of(victim).scan_in

    # Only a flat netlist names the instance as it is traced
    written = re.escape('\\' + victim + ' ') + '|' + re.escape(victim) + r'(?=\s*\()'
    header = re.compile(r'(?:^|\s)(?:' + written + r')\s*\(')
    match = header.search(text)
    if not match:
        sys.exit(f'scan_cut_chain: {victim} is not written as one instance')
    end = text.index(');', match.end())
    body = text[match.end():end]
    cut_body, count = re.subn(r'\.' + scan_pin + r'\s*\((?:[^()]|\([^()]*\))*\)', '.' + scan_pin + '()', body)
    if count != 1:
        sys.exit(f'scan_cut_chain: {victim} has {count} {scan_pin} connections')

    with open(args.copy, 'w') as copy:
        copy.write(text[:match.end()] + cut_body + text[end:])
    print(f'scan_cut_chain: chain {args.chain}, {scan_pin} of {victim} '
          f'(flop {len(chain.flops) // 2 + 1} of {len(chain.flops)}) left open in {args.copy}')


if __name__ == '__main__':
    main()
