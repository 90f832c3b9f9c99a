"""Find ECO 2's points of change in a grade's ECO 1 routed netlist, by function.

usage: find_points.py NETLIST OUT.json LIB...

Each point is a net whose simulated word, over random register states biased towards the cases
that matter, equals a signal of the release 1.2 RTL, computed here from the register states. A
point with no net stops the ECO. The ECO's equivalence check proves the patched netlist against
the patched RTL's synthesis.
"""
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from netsim import Sim  # noqa: E402

WIDTH = 2048
ENTRIES = 32
SUBCHANNELS = ('u_sc0', 'u_sc1')


def main():
    netlist, out, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sim = Sim(netlist, libs, width=WIDTH)
    rng = random.Random(23)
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

    def numbers(words):
        return [sum(((w >> p) & 1) << i for i, w in enumerate(words)) for p in range(WIDTH)]

    def bits(values, width):
        return [word_of(values, b) for b in range(width)]

    states = {}
    lookup_of = {}

    def set_bits(name, values, width):
        for b in range(width):
            states[register(f'{name}[{b}]')] = word_of(values, b)

    # register states: legal queue and write queue levels, entries mostly valid and loaded, few
    # fills in flight, so that each entry's ready term is true in a useful share of the patterns
    for sc in SUBCHANNELS:
        miss = f'{sc}.u_miss'
        set_bits(f'{sc}.u_mitig.stored_count', [rng.randrange(12) for _ in range(WIDTH)], 4)
        heads = [rng.randrange(16) for _ in range(WIDTH)]
        set_bits(f'{miss}.write_head', heads, 4)
        set_bits(f'{miss}.write_tail', [(h + rng.choice([0, 1, 5, 6, 7, 7, 8, 8])) % 16 for h in heads], 4)
        set_bits(f'{miss}.free_entries', [rng.choice([0, 1, 3, 4, 5, 6, 8, 12, rng.randrange(33)]) for _ in range(WIDTH)], 6)
        for k in range(ENTRIES):
            states[register(f'{miss}.valid[{k}]')] = biased(0.8)
            states[register(f'{miss}.entry[{k}].stale')] = biased(0.15)
            states[register(f'{miss}.entry[{k}].loaded')] = biased(0.7)
            states[register(f'{miss}.entry[{k}].held')] = biased(0.3)
        states[register(f'{miss}.fill_slot_valid')] = biased(0.3)
        states[register(f'{miss}.fill_update_valid')] = biased(0.3)
        for b in range(4):
            states[register(f'{sc}.u_mitig.owed[{b}]')] = biased(0.6)
        states[register(f'{sc}.u_mitig.blind')] = biased(0.25)
        for b in (1, 2, 3):
            states[register(f'{sc}.stage_reserved[{b}]')] = biased(0.5)
        states[register(f'{sc}.u_intake.reserved')] = biased(0.6)
        states[register(f'{sc}.u_intake.held')] = biased(0.6)
        for y in range(2):
            states[register(f'{sc}.u_cache.lane[{y}].check_valid')] = biased(0.6)

        # the activate under lookup, and in about a third of the patterns an entry of its row, so
        # that joins occur
        lookups = []
        lanes = []
        for y in range(2):
            tags = [rng.getrandbits(15) for _ in range(WIDTH)]
            words = [rng.getrandbits(6) for _ in range(WIDTH)]
            valid = [int(rng.random() < 0.7) for _ in range(WIDTH)]
            fill = [int(rng.random() < 0.5) for _ in range(WIDTH)]
            set_bits(f'{sc}.u_cache.lane[{y}].stage_tag', tags, 15)
            set_bits(f'{sc}.u_cache.lane[{y}].stage_word', words, 6)
            states[register(f'{sc}.u_cache.lane[{y}].stage_valid')] = word_of(valid)
            states[register(f'{sc}.u_cache.lane[{y}].stage_fill')] = word_of(fill)
            lanes.append((tags, words, valid, fill))
        for p in range(WIDTH):
            tags1, words1, valid1, fill1 = (lane_values[p] for lane_values in lanes[1])
            tags0, words0 = lanes[0][0][p], lanes[0][1][p]
            if valid1 and not fill1:
                lookups.append((tags1 << 7) | (words1 << 1) | (~words1 & 1))
            else:
                lookups.append((tags0 << 7) | (words0 << 1) | (words0 & 1))
        rows = [[rng.getrandbits(22) for _ in range(WIDTH)] for _ in range(ENTRIES)]
        for p in range(WIDTH):
            if rng.random() < 0.35:
                rows[rng.randrange(ENTRIES)][p] = lookups[p]
        for k in range(ENTRIES):
            set_bits(f'{miss}.entry[{k}].row', rows[k], 22)
        lookup_of[sc] = (lookups, rows)

    value = sim.run(state=states, ports={})
    stored = sim.stored

    def reg(name):
        return stored[register(name)]

    def vec(name, width):
        return [reg(f'{name}[{b}]') for b in range(width)]

    def count(words):
        return numbers(words)

    targets = {}
    cares = {}
    tracking = reg('u_cdc.config_enable') & reg('u_window.swept')
    step = numbers(vec('u_window.step', 3))
    clear = reg('u_window.clearing') & word_of([int(s == 3) for s in step])
    targets['tracking'] = tracking
    targets['mc_rst_n'] = value[pins_of['u_mc_reset.u_reset_select']['Y']]
    targets['clear'] = clear

    for sc in SUBCHANNELS:
        miss = f'{sc}.u_miss'
        mitig = f'{sc}.u_mitig'
        cache = f'{sc}.u_cache'
        intake = f'{sc}.u_intake'

        # mitigation queue levels
        used = [s + t for s, t in zip(numbers(vec(f'{mitig}.stored_count', 4)), numbers([reg(f'{mitig}.trr_valid')]))]
        free = [12 - u for u in used]
        owed = numbers(vec(f'{mitig}.owed', 4))
        blind = numbers([reg(f'{mitig}.blind')])
        owed_reserved = [0 if bl else bin(o).count('1') for o, bl in zip(owed, blind)]
        held = reg(f'{intake}.held')
        in_flight_reserved = [bin(x).count('1') for x in numbers([held & reg(f'{intake}.reserved'),
                                                                   reg(f'{sc}.stage_reserved[1]'),
                                                                   reg(f'{sc}.stage_reserved[2]'),
                                                                   reg(f'{sc}.stage_reserved[3]')])]
        in_flight = [bin(x).count('1') for x in numbers([held, reg(f'{sc}.stage_act[1]'),
                                                          reg(f'{sc}.stage_act[2]'), reg(f'{sc}.stage_act[3]')])]
        marked_in_flight = [bin(x).count('1') for x in numbers([held & reg(f'{intake}.marked'),
                                                                 reg(f'{sc}.stage_marked[1]'),
                                                                 reg(f'{sc}.stage_marked[2]'),
                                                                 reg(f'{sc}.stage_marked[3]')])]
        reserved = [o + i for o, i in zip(owed_reserved, in_flight_reserved)]
        queue_room = word_of([int(f >= r + 7) for f, r in zip(free, reserved)])
        queue_room_spare = word_of([int(f >= r + 8) for f, r in zip(free, reserved)])
        for b in range(4):
            targets[f'{sc}_reserved{b}'] = word_of(reserved, b)
        for b in range(4):
            targets[f'{sc}_free{b}'] = word_of([f & 15 for f in free], b)
        pop_values = numbers([reg(f'{mitig}.trr_valid') & value[f'trr{sc[-1]}_ready']])
        for b in range(4):
            targets[f'{sc}_used_left{b}'] = word_of([(u - p) % 16 for u, p in zip(used, pop_values)], b)

        # write queue
        write_used = [(t - h) % 16 for h, t in zip(numbers(vec(f'{miss}.write_head', 4)), numbers(vec(f'{miss}.write_tail', 4)))]
        write_room = word_of([int(u < 8) for u in write_used])
        write_room_spare = word_of([int(u < 7) for u in write_used])
        fill_room = queue_room_spare | write_room_spare
        targets[f'{sc}_fill_room'] = fill_room
        targets[f'{sc}_queue_room'] = queue_room
        targets[f'{sc}_queue_room_spare'] = queue_room_spare

        # update stage of the cache lanes
        split = reg(f'{sc}.u_group.split')
        fresh = reg(f'{sc}.u_group.fresh')
        lane = {}
        for y in range(2):
            check_valid = reg(f'{cache}.lane[{y}].check_valid')
            stage_fill = reg(f'{cache}.lane[{y}].stage_fill')
            check_hit = reg(f'{cache}.lane[{y}].check_hit')
            check_writeback = reg(f'{cache}.lane[{y}].check_writeback')
            act_op = check_valid & ~stage_fill & M
            lane[y] = {
                'fill_op': check_valid & stage_fill,
                'hit_update': act_op & split & check_hit,
                'miss': act_op & split & ~check_hit & M,
                'act_eviction': act_op & fresh & ~(check_writeback & ~write_room) & check_writeback & M,
                'check_writeback': check_writeback,
            }
        act_hit = lane[0]['hit_update'] | lane[1]['hit_update']
        act_miss = lane[0]['miss'] | lane[1]['miss']
        act_busy = act_hit | act_miss
        act_writeback = lane[0]['act_eviction'] | lane[1]['act_eviction']
        fill_queue = (act_busy & queue_room_spare) | (~act_busy & queue_room & M)
        fill_request = reg(f'{miss}.fill_request')
        targets[f'{sc}_fill_queue'] = fill_queue
        fill_done = 0
        for y in range(2):
            cw = lane[y]['check_writeback']
            evict_write = cw & ((act_writeback & write_room_spare) | (~act_writeback & write_room & M))
            evict_request = cw & ~evict_write & M
            fill_go = lane[y]['fill_op'] & ~(evict_request & ~fill_queue) & M
            fill_done |= fill_go
            targets[f'{sc}_evict_select{y}'] = lane[y]['fill_op'] & evict_request
            targets[f'{sc}_fill_go{y}'] = fill_go
        targets[f'{sc}_fill_done'] = fill_done
        targets[f'{sc}_act_miss'] = act_miss

        # allocation
        free_entries = numbers(vec(f'{miss}.free_entries', 6))
        act_marked = reg(f'{sc}.stage_marked[3]')
        ordinary_ok = word_of([int(f > k + 4) for f, k in zip(free_entries, marked_in_flight)])
        any_free = word_of([int(f != 0) for f in free_entries])
        may_allocate = (act_marked & any_free) | (~act_marked & ordinary_ok & M)
        targets[f'{sc}_miss_may_allocate'] = act_miss & may_allocate
        lookups, rows = lookup_of[sc]
        current = [numbers([reg(f'{miss}.valid[{k}]') & ~reg(f'{miss}.entry[{k}].stale') & M]) for k in range(ENTRIES)]
        joined = word_of([int(any(current[k][p] and rows[k][p] == lookups[p] for k in range(ENTRIES))) for p in range(WIDTH)])
        targets[f'{sc}_allocate_ok'] = act_miss & ~joined & may_allocate & M
        entries_ok = word_of([int(f >= k + 4) for f, k in zip(free_entries, marked_in_flight)])

        # offer conditions and the reservation after the cycle
        trr_valid = reg(f'{mitig}.trr_valid')
        trr_ready = value[f'trr{sc[-1]}_ready']
        pop = trr_valid & trr_ready
        take_owes = pop & tracking
        owing = word_of([int(o != 0) for o in owed])
        offer_room = word_of([int(f >= i + 3) for f, i in zip(free, in_flight)])
        normal_ok = ~owing & ~take_owes & entries_ok & offer_room & M
        pending = word_of([int(s != 0) for s in numbers(vec(f'{mitig}.stored_count', 4))])
        free_slot = ~trr_valid & M | trr_ready
        head_held = pending & free_slot & ~(~tracking & M | normal_ok) & M
        targets[f'{sc}_offer_ok'] = ~tracking & M | normal_ok
        targets[f'{sc}_head_held'] = head_held
        offered_blind = reg(f'{mitig}.offered_blind')
        victims = [bin(v).count('1') for v in numbers(vec(f'{mitig}.trr_victim_valid', 4))]
        take = numbers([take_owes & ~offered_blind & M])
        take_reserve = [v if t else 0 for v, t in zip(victims, take)]
        update_reserved = numbers([reg(f'{sc}.stage_reserved[3]')])
        hold_count = numbers(vec(f'{mitig}.hold_count', 10))
        hold_cycles = numbers(vec('u_window.hold_cycles', 10))
        budget = numbers(vec(f'{mitig}.budget_used', 3))
        throttle = numbers([reg(f'{mitig}.throttle')])
        hh = numbers([head_held])
        ow = numbers([owing])
        release = [int(h and t and c >= l and b != 4 and o) for h, t, c, l, b, o in zip(hh, throttle, hold_count, hold_cycles, budget, ow)]
        after = [(r + t - u - (o if rl else 0)) % 16 for r, t, u, o, rl in zip(reserved, take_reserve, update_reserved, owed_reserved, release)]
        for b in range(4):
            targets[f'{sc}_reserved_after{b}'] = word_of(after, b)

        # fill candidates
        slot_entry = numbers(vec(f'{miss}.fill_slot_entry', 5))
        update_entry = numbers(vec(f'{miss}.fill_update_entry', 5))
        slot_valid = reg(f'{miss}.fill_slot_valid')
        update_valid = reg(f'{miss}.fill_update_valid')
        for k in range(ENTRIES):
            entry = f'{miss}.entry[{k}]'
            current = reg(f'{miss}.valid[{k}]') & ~reg(f'{entry}.stale') & M
            in_fill = (slot_valid & word_of([int(e == k) for e in slot_entry])) | (update_valid & word_of([int(e == k) for e in update_entry]))
            fillable = current & reg(f'{entry}.loaded') & ~in_fill & (~reg(f'{entry}.held') | fill_room) & M
            macro = reg(f'{entry}.row[0]') ^ reg(f'{entry}.row[1]')
            targets[f'{sc}_fillable{k}'] = fillable
            targets[f'{sc}_ready{k}_0'] = fillable & ~macro & M
            targets[f'{sc}_ready{k}_1'] = fillable & macro
        issue_valid = reg(f'{intake}.held') & reg(f'{intake}.read_cycle')
        issue_macro = reg(f'{intake}.issue_row[0]') ^ reg(f'{intake}.issue_row[1]')
        use_lane0 = reg(f'{miss}.candidate_valid[0]') & ~(issue_valid & ~issue_macro) & M
        targets[f'{sc}_use_lane0'] = use_lane0

    # an entry's ready term may have no net of its own; make_edits builds it from the entry's
    # fillable term, which every entry has
    points = {}
    missing = []
    for name, target in targets.items():
        found = sorted(n for n, w in value.items() if w == target)
        inverted = sorted(n for n, w in value.items() if w == (~target & M))
        ones = bin(target).count('1')
        if not found and not inverted and not re.match(r'u_sc[01]_(ready|fillable)', name):
            missing.append(name)
        points[name] = {'nets': found, 'inverted': inverted}
        print(f'{name:26s} ones {ones:5d} {len(found):3d} nets {found[:3]}  inverted {len(inverted)} {inverted[:2]}')

    for sc in SUBCHANNELS:
        for k in range(ENTRIES):
            def has(name):
                return bool(points[name]['nets'] or points[name]['inverted'])
            if not (has(f'{sc}_ready{k}_0') and has(f'{sc}_ready{k}_1')) and not has(f'{sc}_fillable{k}'):
                missing.append(f'{sc}_fillable{k}')

    # the pins where the update stage's reservation enters the reservation after the cycle: loads
    # of the stage_reserved[3] flop's output tree in the fan-in of reserved_after and not of
    # reserved, with the inversions between the flop and the pin
    driver = {}
    for cell, inst, pins in sim.insts:
        for pin, net in pins.items():
            if pin in ('Y', 'QN', 'CON', 'SN', 'GCLK'):
                driver[net] = (cell, inst, pins)
    loads = {}
    for cell, inst, pins in sim.insts:
        for pin, net in pins.items():
            if pin not in ('Y', 'QN', 'CON', 'SN', 'GCLK'):
                loads.setdefault(net, []).append((cell, inst, pin, pins))

    def fan_in(nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            entry = driver.get(net)
            if not entry or entry[0].startswith(('SDF', 'DFF', 'ICG')):
                continue
            stack.extend(v for k, v in entry[2].items() if k not in ('Y', 'QN', 'CON', 'SN', 'GCLK'))
        return seen

    def output_of(pins):
        for pin in ('Y', 'QN', 'CON', 'SN'):
            if pin in pins:
                return pins[pin]
        return None

    update_pins = {}
    for sc in SUBCHANNELS:
        after = fan_in(n for b in range(4) for n in (points[f'{sc}_reserved_after{b}']['nets'] + points[f'{sc}_reserved_after{b}']['inverted'])[:1])
        reserved = fan_in(n for b in range(4) for n in (points[f'{sc}_reserved{b}']['nets'] + points[f'{sc}_reserved{b}']['inverted'])[:1])
        found = []
        flop = pins_of[register(f'{sc}.stage_reserved[3]')]['QN']
        stack = [(flop, 1)]
        while stack:
            net, inverted = stack.pop()
            for cell, inst, pin, pins in loads.get(net, []):
                out_net = output_of(pins)
                if cell.startswith(('SDF', 'DFF', 'ICG')):
                    continue
                if cell.startswith(('BUF', 'INV')):
                    stack.append((out_net, inverted ^ cell.startswith('INV')))
                elif out_net in after and out_net not in reserved:
                    found.append([inst, pin, inverted])
        if not found:
            missing.append(f'{sc}_update_pins')
        update_pins[sc] = found
        print(f'{sc}_update_pins {found}')

    flops = {}
    for sc in SUBCHANNELS:
        miss = f'{sc}.u_miss'
        for b in range(10):
            flops[f'{sc}_candidate_entry{b}'] = register(f'{miss}.candidate_entry[{b}]')
        for b in range(5):
            flops[f'{sc}_fill_slot_entry{b}'] = register(f'{miss}.fill_slot_entry[{b}]')
        for name in ('candidate_valid[0]', 'candidate_valid[1]', 'fill_hold', 'fill_request'):
            flops[f'{sc}_{name}'] = register(f'{miss}.{name}')
        for name in ('held', 'read_cycle', 'issue_row[0]', 'issue_row[1]'):
            flops[f'{sc}_intake_{name}'] = register(f'{sc}.u_intake.{name}')
        flops[f'{sc}_act_reserved'] = register(f'{sc}.stage_reserved[3]')
        flops[f'{sc}_act_marked'] = register(f'{sc}.stage_marked[3]')
        for k in range(ENTRIES):
            flops[f'{sc}_held{k}'] = register(f'{miss}.entry[{k}].held')
        for k in range(ENTRIES):
            flops[f'{sc}_row0_{k}'] = register(f'{miss}.entry[{k}].row[0]')
            flops[f'{sc}_row1_{k}'] = register(f'{miss}.entry[{k}].row[1]')
        for b in range(6):
            flops[f'{sc}_free_entries{b}'] = register(f'{miss}.free_entries[{b}]')
        flops[f'{sc}_intake_marked'] = register(f'{sc}.u_intake.marked')
        for b in (1, 2, 3):
            flops[f'{sc}_stage_marked{b}'] = register(f'{sc}.stage_marked[{b}]')
            flops[f'{sc}_stage_act{b}'] = register(f'{sc}.stage_act[{b}]')
        for y in range(2):
            flops[f'{sc}_check_valid{y}'] = register(f'{sc}.u_cache.lane[{y}].check_valid')
            flops[f'{sc}_stage_fill{y}'] = register(f'{sc}.u_cache.lane[{y}].stage_fill')
        for b in range(4):
            flops[f'{sc}_stored_count{b}'] = register(f'{sc}.u_mitig.stored_count[{b}]')
        flops[f'{sc}_trr_valid'] = register(f'{sc}.u_mitig.trr_valid')
        flops[f'{sc}_mitig_neighbour'] = register(f'{sc}.u_mitig.blind')
    gates = {}
    for sc in SUBCHANNELS:
        for k in range(ENTRIES):
            inst = f'{sc}.u_miss.entry[{k}].u_row_gate.u_icg'
            if inst not in pins_of:
                raise SystemExit(f'find_points: no clock gate {inst}')
            gates[f'{sc}_allocate{k}'] = inst
    result = {'points': points, 'flops': flops, 'gates': gates, 'update_pins': update_pins, 'missing': missing}
    with open(out, 'w') as f:
        json.dump(result, f, indent=1, sort_keys=True)
    if missing:
        raise SystemExit('find_points: no net for ' + ' '.join(missing))


if __name__ == '__main__':
    main()
