#!/usr/bin/env python3
"""Decide whether a later round of B0's ECO is routed (flow/eco.mk, THE LATER ROUNDS).

A later round's repair (flow/final_eco.tcl) runs on the routed extraction of the round before and
mends every load over the repair's target (110 ps at SS) and every endpoint under the hold target
(3 ps). The targets leave room for the detailed route that follows a repair; once a routed
extraction meets B0's limits, no route is left to leave room for. So this reads the repair's log
and prints:

  route  the repair found a load over the transition limit (--slew-limit, B0's 120 ps) or put a
         buffer in front of an endpoint with negative hold slack: the extraction it read misses a
         limit, and the round is routed;
  stop   it found neither: the extraction it read meets the limits (loads at most the limit, hold
         slack at least 0 where a buffer can mend it), and that round's database is B0.

Every line that speaks of slow loads or of an endpoint's hold must parse, the repair's own totals
("N midpoint buffers on M nets", "K hold buffers, L endpoints left", "T nets are routed again")
must each stand once and agree with the lines counted, and T must be 0 exactly when nothing was
put in. Anything else exits 2 with the reason, so that make stops.
"""
import argparse
import re
import sys

SLOW = re.compile(r'^(\S+): (\d+) of (\d+) slow loads up to (-?\d+\.\d+) ps, buffer (\S+) at \((-?\d+\.\d+), (-?\d+\.\d+)\)$')
HOLD_BUFFER = re.compile(r'^(\S+): (-?\d+\.\d+) ps of hold, (-?\d+\.\d+) ps of setup, buffer (\S+)$')
HOLD_PASS = re.compile(r'^pass (\d+): (\d+) endpoints under (-?\d+(\.\d+)?) ps of hold$')
HOLD_LEFT = re.compile(r'^(\S+): (-?\d+\.\d+) ps of hold, (an output port|-?\d+\.\d+ ps of setup), left$')
MIDPOINT_TOTAL = re.compile(r'^(\d+) midpoint buffers on (\d+) nets$')
HOLD_TOTAL = re.compile(r'^(\d+) hold buffers, (\d+) endpoints left$')
ROUTED_TOTAL = re.compile(r'^(\d+) nets are routed again$')


def fail(message):
    print(f'eco_round: {message}', file=sys.stderr)
    sys.exit(2)


def judge(lines, slew_limit):
    slow = []
    held = []
    left = []
    totals = {'midpoint': [], 'hold': [], 'routed': []}
    for number, line in enumerate(lines, 1):
        line = line.rstrip('\n')
        if 'slow loads' in line:
            match = SLOW.match(line)
            if not match:
                fail(f'line {number} speaks of slow loads and does not parse: {line}')
            slow.append((match.group(1), float(match.group(4))))
        elif 'ps of hold' in line:
            if HOLD_PASS.match(line):
                continue
            match = HOLD_BUFFER.match(line)
            if match:
                held.append((match.group(1), float(match.group(2))))
                continue
            match = HOLD_LEFT.match(line)
            if not match:
                fail(f'line {number} speaks of hold and does not parse: {line}')
            left.append(match.group(1))
        elif 'midpoint buffers on' in line:
            match = MIDPOINT_TOTAL.match(line)
            if not match:
                fail(f'line {number} does not parse as the midpoint total: {line}')
            totals['midpoint'].append((int(match.group(1)), int(match.group(2))))
        elif 'hold buffers,' in line:
            match = HOLD_TOTAL.match(line)
            if not match:
                fail(f'line {number} does not parse as the hold total: {line}')
            totals['hold'].append((int(match.group(1)), int(match.group(2))))
        elif 'nets are routed again' in line:
            match = ROUTED_TOTAL.match(line)
            if not match:
                fail(f'line {number} does not parse as the routed total: {line}')
            totals['routed'].append(int(match.group(1)))
    for key, found in totals.items():
        if len(found) != 1:
            fail(f'the {key} total stands {len(found)} times, not once')
    (buffers, nets), = totals['midpoint']
    (hold_buffers, endpoints_left), = totals['hold']
    routed, = totals['routed']
    if buffers != len(slow) or nets != len({net for net, _ in slow}):
        fail(f'{len(slow)} midpoint lines on {len({net for net, _ in slow})} nets, '
             f'against the total of {buffers} on {nets}')
    # An endpoint can be left in more than one of the repair's passes.
    if hold_buffers != len(held) or endpoints_left != len(set(left)):
        fail(f'{len(held)} hold lines and {len(set(left))} endpoints left, '
             f'against the total of {hold_buffers} and {endpoints_left}')
    if (routed == 0) != (buffers == 0 and hold_buffers == 0):
        fail(f'{routed} nets routed again with {buffers} midpoint and {hold_buffers} hold buffers')
    over = [(net, slew) for net, slew in slow if slew > slew_limit]
    negative = [(pin, slack) for pin, slack in held if slack < 0.0]
    worst_load = max((slew for _, slew in slow), default=None)
    worst_hold = min((slack for _, slack in held), default=None)
    summary = (f'{buffers} midpoint buffers on {nets} nets (worst load '
               f'{"none" if worst_load is None else f"{worst_load:.1f} ps"}), {hold_buffers} hold '
               f'buffers (worst hold {"none" if worst_hold is None else f"{worst_hold:.1f} ps"}), '
               f'{len(over)} clusters over {slew_limit:.1f} ps, {len(negative)} endpoints under 0 ps')
    return ('route' if over or negative else 'stop'), summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('log', help="the log of a later round's repair (flow/final_eco.tcl)")
    parser.add_argument('--slew-limit', type=float, required=True, help='the transition limit in ps')
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f'cannot read {args.log}: {error}')
    decision, summary = judge(lines, args.slew_limit)
    print(f'{decision}: {summary}')


if __name__ == '__main__':
    main()
