#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import re
import sys


def remove_output(text, port):
    text, count = re.subn(r',\s*%s\s*\)\s*;' % port, ');', text, count=1)
    if count != 1:
        sys.exit(f"equiv: no port {port} in the module header")
    text, count = re.subn(r'\n\s*output\s+(\[\d+:\d+\]\s+)?%s\s*;' % port, '', text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    text = re.sub(r'\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;' % port, '', text)

    # Give cell pins that still drive the port a wire of their own
    bits = sorted(set(re.findall(r'\b%s\[(\d+)\]' % port, text)), key=int)
    for bit in bits:
        text = text.replace(f'{port}[{bit}]', f'{port}_removed_{bit}')
    wires = ''.join(f'\n wire {port}_removed_{bit};' for bit in bits)
    text = re.sub(r'(module\s+\w+\s*\([^;]*\);)', lambda match: match.group(1) + wires, text, count=1)
    if re.search(r'\b%s\b' % port, text):
        sys.exit(f"equiv: {port} is still named in the netlist")
    return text


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def write_job(args):
    lines = [
        '# mre_slice against its RTL',
        'input_paths:',
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(args.lib)}',
        '',
        '# Claim',
        '# Registers are free because synthesis turns enables into clock gates and the layout swaps every',
        '# flop for a scan flop, so the netlist has no register for register twin of the RTL.',
        '# The candidate is checked from its own power-up, with no reset assumed.',
        'mode: replace',
        f"clock: {quoted(args.clock)}",
        '',
        '# Functional mode only',
        '# The scan enable is held at 0 because scan is compared in functional mode only, so the chains',
        '# and the test enables of the clock gates are not covered by this check.',
        '# The scan outputs are taken off both designs, because the RTL ties them to 0 and the layout',
        '# stitches the chains to them.',
        f"constants: {{{args.scan_enable}: 0}}",
        '',
        '# Reading of the RTL',
        '# An x in the RTL must be matched by the netlist whatever value the x stands for.',
        'golden_x: free',
        '# The reference is in word-level cells, as gatesyn ref writes it, so the form of its controls is not',
        '# judged. Its only clock control is the clock gate wrapper, a library cell in both designs.',
        'coarse_cells: true',
        '',
        '# Search',
        f"hints: {quoted([args.hints])}",
        f'threads: {args.threads}',
        f'budget_wall_s: {args.wall}',
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.job, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def write_spine_job(args):
    lines = [
        f'# {args.top} against release 1.4',
        'input_paths:',
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(args.lib)}',
        '',
        '# Claim',
        '# Every register of the netlist pairs with the release 1.4 register of its name, from the first frame.',
        'registers: paired',
        f"clock: {quoted(args.clock)}",
        '# A gate of the clock gate wrapper stands for the enable of the registers behind it.',
        'clock_gates: as_enables',
        '# A flip-flop of the netlist may hold its partner\'s complement, because the kit\'s flip-flops store',
        '# behind an inverted output. The controls of the netlist must then be plain.',
        'polarity: either',
        'controls: plain',
        '',
        '# Functional mode only',
        '# The scan enable is held at 0. With scan_en at 1 the gates are open and nothing is claimed.',
        f"constants: {{{args.scan_enable}: 0}}",
        '',
        '# Reading of the RTL',
        'golden_x: free',
        'coarse_cells: true',
        '',
        '# Search',
        f"hints: {quoted([args.hints])}",
        f'threads: {args.threads}',
        f'budget_wall_s: {args.wall}',
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.job, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    strip = commands.add_parser('remove-output')
    strip.add_argument('--port', required=True)
    strip.add_argument('source')
    strip.add_argument('copy')

    job = commands.add_parser('job')
    job.add_argument('--top', required=True)
    job.add_argument('--reference', required=True)
    job.add_argument('--netlist', required=True)
    job.add_argument('--hints', required=True)
    job.add_argument('--lib', action='append', required=True)
    job.add_argument('--clock', action='append', required=True)
    job.add_argument('--scan-enable', required=True)
    job.add_argument('--threads', type=int, required=True)
    job.add_argument('--wall', type=int, required=True)
    job.add_argument('--report', required=True)
    job.add_argument('--log', required=True)
    job.add_argument('job')

    spine = commands.add_parser('spine-job')
    spine.add_argument('--top', required=True)
    spine.add_argument('--reference', required=True)
    spine.add_argument('--netlist', required=True)
    spine.add_argument('--hints', required=True)
    spine.add_argument('--lib', action='append', required=True)
    spine.add_argument('--clock', action='append', required=True)
    spine.add_argument('--scan-enable', required=True)
    spine.add_argument('--threads', type=int, required=True)
    spine.add_argument('--wall', type=int, required=True)
    spine.add_argument('--report', required=True)
    spine.add_argument('--log', required=True)
    spine.add_argument('job')

    args = parser.parse_args()
    if args.command == 'remove-output':
        with open(args.source) as source:
            text = remove_output(source.read(), args.port)
        with open(args.copy, 'w') as copy:
            copy.write(text)
    elif args.command == 'spine-job':
        write_spine_job(args)
    else:
        write_job(args)


if __name__ == '__main__':
    main()
