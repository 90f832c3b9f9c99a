"""Write the frozen exceptions and the removed-cell target of a grade's ECO 2 sign-off configuration
from the ECO run's figures.

usage: frozen_except.py FIGURES CONFIG

FIGURES is the grade's reports/eco2_figures.txt, CONFIG its signoff/*_eco2.toml. The new flops'
names, the start cells that the patch took out and their count are written in place; the rest of
the file is kept. The figures' removed cells can include new cells of the patch (eco2_*) whose
only load went with a removed start cell; those are left out.
"""
import re
import sys

NEW_FLOPS = [f'{sc}.u_miss.{name}*' for name in ('pointer', 'nearer_lane', 'fill_retry_write', 'entry*.held_write', 'entry*.forced')
             for sc in ('u_sc0', 'u_sc1')]


def main():
    figures, config = sys.argv[1:3]
    removed = None
    for line in open(figures):
        fields = line.split()
        if fields and fields[0] == 'removed_cells':
            removed = sorted(fields[2:])
            if len(removed) != int(fields[1]):
                raise SystemExit(f'frozen_except: {figures} lists {len(removed)} removed cells, not {fields[1]}')
            # the patch's own cells that went with a removed start cell are no start cells
            removed = [name for name in removed if not name.startswith('eco2_')]
    if removed is None:
        raise SystemExit(f'frozen_except: no removed_cells line in {figures}')
    text = open(config).read()
    names = ', '.join(f'"{n}"' for n in NEW_FLOPS + removed)
    text, done = re.subn(r'^except = \[.*\]$', f'except = [{names}]', text, flags=re.M)
    if done != 1:
        raise SystemExit(f'frozen_except: no single except line in {config}')
    text, done = re.subn(r'the \d+ start cells', f'the {len(removed)} start cells', text)
    if done < 1:
        raise SystemExit(f'frozen_except: no start-cell count in {config}')
    text, done = re.subn(r'(figure = "cells_removed"\nmax = )\d+', rf'\g<1>{len(removed)}', text)
    if done != 1:
        raise SystemExit(f'frozen_except: no cells_removed target in {config}')
    open(config, 'w').write(text)
    print(f'frozen_except: {config}, {len(removed)} start cells removed')


if __name__ == '__main__':
    main()
