#!/usr/bin/env python3
# =============================================================================
# route_branches.py
# Routing copy, router run and join choice of C1
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description='Route the C1 branches and new nets in a copy of the top')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--mapping', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', nargs='+', required=True)
    parser.add_argument('--router', required=True, help='command line that runs a Tcl script, script last')
    parser.add_argument('--script', required=True)
    parser.add_argument('--no-access', required=True, help='pattern of a pin without access, groups instance and pin')
    parser.add_argument('--out', required=True)
    parser.add_argument('--attempts', type=int, default=8)
    arguments = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    no_strap = re.compile(r'no M1 strap inside (\S+)/(\S+) joins the branch')
    os.makedirs(arguments.out, exist_ok=True)
    skip = os.path.join(arguments.out, 'skipped_joins.txt')
    open(skip, 'w').close()
    pattern = re.compile(arguments.no_access)
    for attempt in range(1, arguments.attempts + 1):
        scratch = os.path.join(arguments.out, 'scratch.def')
        subprocess.run([sys.executable, os.path.join(here, 'def_edit.py'), 'scratch', '--def', arguments.def_file,
                        '--mapping', arguments.mapping, '--tech-lef', arguments.tech_lef,
                        '--cell-lef', *arguments.cell_lef, '--skip', skip,
                        '--joins', os.path.join(arguments.out, 'joins.json'), '--out', scratch], check=True)
        log = os.path.join(arguments.out, 'route_%d.log' % attempt)
        environment = dict(os.environ, C1_SCRATCH_DEF=scratch, C1_ROUTE_DIR=arguments.out)
        with open(log, 'w') as handle:
            finished = subprocess.run(shlex.split(arguments.router) + [arguments.script], env=environment,
                                      stdout=handle, stderr=subprocess.STDOUT)
        if finished.returncode == 0:
            # A join that the branch reaches at an access point which no M1
            # strap inside the pin can tie to C0's wiring is passed over too.
            merged = subprocess.run([sys.executable, os.path.join(here, 'def_edit.py'), 'final',
                                     '--def', arguments.def_file, '--mapping', arguments.mapping,
                                     '--tech-lef', arguments.tech_lef, '--cell-lef', *arguments.cell_lef,
                                     '--routed', os.path.join(arguments.out, 'routed.def'),
                                     '--joins', os.path.join(arguments.out, 'joins.json'),
                                     '--out', os.path.join(arguments.out, 'merge_check.def')],
                                    stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
            unjoined = no_strap.search(merged.stderr)
            if merged.returncode != 0 and unjoined:
                with open(skip, 'a') as handle:
                    handle.write('%s %s\n' % unjoined.groups())
                print('route: attempt %d reaches join pin %s/%s where no strap joins C0\'s wiring' % (attempt, *unjoined.groups()))
                continue
            print('route: attempt %d routed, log %s' % (attempt, log))
            return 0
        text = open(log).read()
        blocked = pattern.findall(text)
        if not blocked:
            print(text[-3000:])
            print('route: attempt %d failed for another reason, log %s' % (attempt, log), file=sys.stderr)
            return 1
        with open(skip, 'a') as handle:
            for instance, pin in blocked:
                handle.write('%s %s\n' % (instance.replace('\\', ''), pin))
                print('route: attempt %d found no access to join pin %s/%s' % (attempt, instance, pin))
    print('route: no join pins with access after %d attempts' % arguments.attempts, file=sys.stderr)
    return 1


if __name__ == '__main__':
    sys.exit(main())
