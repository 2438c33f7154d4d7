#!/usr/bin/env python3
# SMT checker on a copy of the model in which every multiplication is an uninterpreted function
import os
import re
import sys

# Yosys writes each multiplier as a function of its own, with both operands already extended to the
# result width. One uninterpreted function per width then stands for every multiplier of that width,
# in both releases, so equal operands still give equal products.
DEFINITION = re.compile(r'^(\(define-fun \|[^|]+\| \(\(state \|[^|]+\|\)\) \(_ BitVec (\d+)\) )\(bvmul ')

arguments = sys.argv[1:]
if not arguments or not arguments[-1].endswith('.smt2'):
    sys.exit('uninterpreted_multiply: the model must be the last argument')
model = arguments[-1]

lines = []
widths = {}
with open(model) as source:
    for line in source:
        match = DEFINITION.match(line)
        if match:
            width = int(match.group(2))
            widths[width] = widths.get(width, 0) + 1
            line = f'{match.group(1)}(|multiply {width}| {line[match.end():]}'
        if 'bvmul' in line:
            sys.exit(f'uninterpreted_multiply: a multiplication outside a multiplier of its own in {model}')
        lines.append(line)

if not widths:
    sys.exit(f'uninterpreted_multiply: no multiplier in {model}')

declarations = [f'(declare-fun |multiply {width}| ((_ BitVec {width}) (_ BitVec {width})) (_ BitVec {width}))\n'
                for width in sorted(widths)]

# The base case and the induction start together, so each writes its own copy and renames it.
abstract = model[:-len('.smt2')] + '_multiply.smt2'
temporary = f'{abstract}.{os.getpid()}'
with open(temporary, 'w') as target:
    target.writelines(declarations + lines)
os.replace(temporary, abstract)

counts = ', '.join(f'{widths[width]} of width {width}' for width in sorted(widths))
print(f'uninterpreted multipliers: {counts}', flush=True)
os.execvp('yosys-smtbmc', ['yosys-smtbmc'] + arguments[:-1] + [abstract])
