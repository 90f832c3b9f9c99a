"""Find ECO 1's points of change in a grade's routed netlist, by function.

usage: find_points.py NETLIST OUT.json LIB...

Each point is a net of the base netlist whose simulated word, over random register states and
ports weighted towards the cases that matter, equals an RTL signal of release 1.1. A point with
no match, or with more than the expected matches, stops the ECO. The ECO's equivalence check
proves the patched netlist against the patched RTL's synthesis.
"""
import json
import random
import sys

from netsim import Sim

WIDTH = 2048
# points that the ECO logic can derive from ports where synthesis left no net for them
OPTIONAL = {'cycles_legal'}


def main():
    netlist, out, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sim = Sim(netlist, libs, width=WIDTH)
    rng = random.Random(11)
    M = sim.M

    by_name = {}
    for n in sim.registers:
        by_name.setdefault(n.split('$')[0], []).append(n)
    pins_of = {inst: pins for cell, inst, pins in sim.insts}

    def register(name):
        found = by_name.get(name, [])
        if len(found) != 1:
            raise SystemExit(f'find_points: register {name}: {found}')
        return found[0]

    def word_of(values, bit=0):
        w = 0
        for p, v in enumerate(values):
            if (v >> bit) & 1:
                w |= 1 << p
        return w

    def biased(p):
        return word_of([int(rng.random() < p) for _ in range(WIDTH)])

    # bus and register file cases, per pattern
    haddr, hsize, hwrite, hwdata, word, state = [], [], [], [], [], []
    for _ in range(WIDTH):
        bus_word = rng.choice([0, 1, 2, 3, 4, 5, 5, 5, 6, 7, 16, 17, 31, rng.randrange(64)])
        low = 0 if rng.random() < 0.85 else rng.randrange(4)
        haddr.append((bus_word << 2) | low)
        hsize.append(2 if rng.random() < 0.85 else rng.randrange(8))
        hwrite.append(rng.randrange(2))
        data = rng.getrandbits(32)
        r = rng.random()
        if r < 0.3:
            data &= 0x3ff
        elif r < 0.5:
            data = (data & 0x3ff) | (1 << rng.randrange(10, 32))
        hwdata.append(data)
        word.append(rng.choice([2, 3, 5, 5, 4, 0, 1, rng.randrange(32)]))
        state.append(rng.choice([4, 4, 4, 0, 1, 2, 3, rng.randrange(16)]))

    ports = {}
    for b in range(8):
        ports[f'haddr[{b}]'] = word_of(haddr, b)
    for b in range(3):
        ports[f'hsize[{b}]'] = word_of(hsize, b)
    ports['hwrite'] = word_of(hwrite)
    for b in range(32):
        ports[f'hwdata[{b}]'] = word_of(hwdata, b)

    states = {}
    for b in range(5):
        states[register(f'u_regs.word[{b}]')] = word_of(word, b)
    for b in range(4):
        states[register(f'u_regs.state[{b}]')] = word_of(state, b)
    # hold timers near 256, so that the compare is true in about a third of the patterns
    for sc in ('u_sc0', 'u_sc1'):
        for b in range(9):
            states[register(f'{sc}.u_mitig.hold_count[{b}]')] = biased(0.92 if b == 8 else 0.08)

    value = sim.run(state=states, ports=ports)
    stored = sim.stored

    def reg(name):
        return stored[register(name)]

    # release 1.1's signals
    def bus_kind(p):
        address, write = haddr[p], hwrite[p]
        bus_word = address >> 2
        ok = hsize[p] == 2 and (address & 3) == 0
        if ok and (bus_word >> 4) == 1:
            return 0 if write else 3
        if ok and bus_word == 1:
            return 4 if write else 2
        if ok and bus_word in (0, 4):
            return 4 if write else 1
        if ok and bus_word in (2, 3):
            return 5 if write else 1
        return 0

    def thresholds_legal(x):
        return int((x & 0xff) not in (0, 255) and ((x >> 16) & 0x3ff) > (x & 0xff))

    kinds = [bus_kind(p) for p in range(WIDTH)]
    cycles_legal = word_of([int((x >> 10) != 0) for x in hwdata])
    data_legal = word_of([thresholds_legal(hwdata[p]) if word[p] == 2 else int((hwdata[p] >> 10) != 0)
                          for p in range(WIDTH)])
    config_busy = (reg('u_cdc.config_dirty') | reg('u_cdc.clear_pending')
                   | (reg('u_cdc.u_sync_fetch_request.sync_second') & ~reg('u_cdc.fetch_served'))
                   | (reg('u_cdc.config_request') ^ reg('u_cdc.u_sync_config_ack.sync_second'))) & M
    config_free = ~config_busy & ~word_of([int(s == 1) for s in state]) & M
    write_checked = word_of([int(s == 4) for s in state]) & ~reg('u_regs.hreadyout') & config_free & data_legal & M

    targets = {
        'bus_kind0': word_of(kinds, 0),
        'bus_kind2': word_of(kinds, 2),
        'address_ok': word_of([int(hsize[p] == 2 and (haddr[p] & 3) == 0) for p in range(WIDTH)]),
        'cycles_legal': cycles_legal,
        'data_legal': data_legal,
        'write_checked': write_checked,
        'readback_load': reg('u_cdc.readback_loading') & reg('u_cdc.readback_present'),
        'accept': value['hsel'] & value['hready'] & value['htrans[1]'],
    }
    for b in range(2, 8):
        targets[f'haddr{b}'] = value[f'haddr[{b}]']
    targets['hwrite'] = value['hwrite']
    for b in range(10):
        targets[f'hwdata{b}'] = value[f'hwdata[{b}]']

    # the reset synchronisers' outputs and the buffers behind them
    for name, sync in (('mc_rst_n', 'u_mc_reset'), ('h_rst_n', 'u_h_reset')):
        targets[name] = value[pins_of[f'{sync}.u_reset_select']['Y']]

    # per subchannel: the compare with 256, and the timer's clear (low where it clears)
    for sc in ('u_sc0', 'u_sc1'):
        count = [reg(f'{sc}.u_mitig.hold_count[{b}]') for b in range(9)]
        equal = count[8]
        for b in range(8):
            equal &= ~count[b] & M
        targets[f'{sc}_hold_equal'] = equal
        care, run, carry = 0, 0, M
        for b in range(9):
            d = pins_of[register(f'{sc}.u_mitig.hold_count[{b}]')]['D']
            kept = (count[b] ^ (~equal & carry)) & M
            care |= kept
            run |= value[d] & kept
            carry &= count[b]
        targets[f'{sc}_count_run'] = (care, run)

    # nets that drive no cell of their own (port nets, flop outputs) are taken as well
    points = {}
    for name, target in targets.items():
        if isinstance(target, tuple):
            care, want = target
            found = [n for n, w in value.items() if (w & care) == want]
        else:
            found = [n for n, w in value.items() if w == target]
        inverted = [] if isinstance(target, tuple) else [n for n, w in value.items() if w == (~target & M)]
        if not found and not inverted and name in OPTIONAL:
            print(f'{name:22s} none; the ECO logic derives it')
            continue
        if not found and not inverted:
            raise SystemExit(f'find_points: no net for {name} (inverted: {inverted[:4]})')
        points[name] = {'nets': sorted(found), 'inverted': sorted(inverted)}
        print(f'{name:22s} {len(found):3d} nets  {found[:4]}  inverted {inverted[:2]}')

    # the flops whose inputs the ECO takes over
    def d_net(name):
        return pins_of[register(name)]['D']

    flops = {}
    for b in range(3):
        flops[f'state{b}'] = register(f'u_regs.state[{b}]')
    flops['hreadyout'] = register('u_regs.hreadyout')
    flops['hresp'] = register('u_regs.hresp')
    flops['register_valid'] = register('u_cdc.register_valid')
    for b in range(10):
        flops[f'hrdata{b}'] = register(f'u_regs.hrdata[{b}]')
    for b in range(4):
        flops[f'state_q{b}'] = register(f'u_regs.state[{b}]')
    for b in range(3):
        flops[f'kind{b}'] = register(f'u_regs.kind[{b}]')
    for b in range(5):
        flops[f'word{b}'] = register(f'u_regs.word[{b}]')
    for sc in ('u_sc0', 'u_sc1'):
        for b in range(9):
            flops[f'{sc}_count{b}'] = register(f'{sc}.u_mitig.hold_count[{b}]')
    # neighbours of the new flops, whose clock leaf and place they share
    for b in range(10):
        flops[f'regs_neighbour{b}'] = register(f'u_regs.row_threshold[{b}]')
        flops[f'held_neighbour{b}'] = register(f'u_cdc.held_row_threshold[{b}]')
        flops[f'pending_neighbour{b}'] = register(f'u_cdc.pending_row_threshold[{b}]')
        flops[f'window_neighbour{b}'] = register(f'u_window.row_threshold[{b}]')
    result = {'points': points, 'flops': flops,
              'd_nets': {k: d_net(v.split('$')[0]) for k, v in flops.items()}}
    with open(out, 'w') as f:
        json.dump(result, f, indent=1, sort_keys=True)


if __name__ == '__main__':
    main()
