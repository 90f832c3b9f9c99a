"""Find ECO 2's points of change in a grade's ECO 1 routed netlist, by function.

usage: find_points.py NETLIST OUT.json LIB...

Each point is a net whose simulated word equals a signal of the release 1.2 RTL, computed here
from the register states, over one run with the states biased towards the cases that matter, two
runs with every register at random, one at random but for joins and full miss entries, and one
with each entry the lowest free one in some patterns. The random runs keep out nets that agree with a point only
in reachable states, since the sign-off's equivalence compares next states from any state. A point
with no net stops the ECO.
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

    # one run with register states biased towards the cases that matter, or with every register
    # at random, which keeps out nets that agree with a point only in the biased states
    def simulate(mode):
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

        if mode == 'random':
            states.clear()
        elif mode == 'edges':
            # random states that keep the joins, with every miss entry valid in half the patterns
            kept = {n: w for n, w in states.items() if re.search(r'\.(stage_tag|stage_word|stage_valid|stage_fill)\b|\.entry\[\d+\]\.row\[', n)}
            states.clear()
            states.update(kept)
            full = biased(0.5)
            for sc in SUBCHANNELS:
                for k in range(ENTRIES):
                    states[register(f'{sc}.u_miss.valid[{k}]')] = full | rng.getrandbits(WIDTH)
        elif mode == 'ladder':
            # the joins kept, and the entries valid below a random lowest free one, so that each
            # entry is the first free one in some patterns
            kept = {n: w for n, w in states.items() if re.search(r'\.(stage_tag|stage_word|stage_valid|stage_fill)\b|\.entry\[\d+\]\.row\[', n)}
            states.clear()
            states.update(kept)
            for sc in SUBCHANNELS:
                first = [rng.randrange(ENTRIES + 1) for _ in range(WIDTH)]
                for k in range(ENTRIES):
                    states[register(f'{sc}.u_miss.valid[{k}]')] = word_of([int(f > k or (f < k and rng.random() < 0.5)) for f in first])
        value = sim.run(state=states, ports={})
        stored = sim.stored

        # the lookup row of the update stage and the entries' rows, read back from the registers
        for sc in SUBCHANNELS:
            def lane_number(name, width):
                return numbers([stored[register(f'{name}[{b}]')] for b in range(width)])
            tags = [lane_number(f'{sc}.u_cache.lane[{y}].stage_tag', 15) for y in range(2)]
            words = [lane_number(f'{sc}.u_cache.lane[{y}].stage_word', 6) for y in range(2)]
            valid1 = numbers([stored[register(f'{sc}.u_cache.lane[1].stage_valid')]])
            fill1 = numbers([stored[register(f'{sc}.u_cache.lane[1].stage_fill')]])
            lookups = [(tags[1][p] << 7) | (words[1][p] << 1) | (~words[1][p] & 1) if valid1[p] and not fill1[p]
                       else (tags[0][p] << 7) | (words[0][p] << 1) | (words[0][p] & 1) for p in range(WIDTH)]
            rows = [lane_number(f'{sc}.u_miss.entry[{k}].row', 22) for k in range(ENTRIES)]
            lookup_of[sc] = (lookups, rows)

        def reg(name):
            return stored[register(name)]

        def vec(name, width):
            return [reg(f'{name}[{b}]') for b in range(width)]

        def count(words):
            return numbers(words)

        targets = {}
        cares = {}
        targets['mc_rst_n'] = value[pins_of['u_mc_reset.u_reset_select']['Y']]

        for sc in SUBCHANNELS:
            miss = f'{sc}.u_miss'
            mitig = f'{sc}.u_mitig'
            cache = f'{sc}.u_cache'
            intake = f'{sc}.u_intake'

            # mitigation queue levels
            used = [(s + t) % 16 for s, t in zip(numbers(vec(f'{mitig}.stored_count', 4)), numbers([reg(f'{mitig}.trr_valid')]))]
            free = [(12 - u) % 16 for u in used]
            owed = numbers(vec(f'{mitig}.owed', 4))
            blind = numbers([reg(f'{mitig}.blind')])
            owed_reserved = [0 if bl else bin(o).count('1') for o, bl in zip(owed, blind)]
            held = reg(f'{intake}.held')
            in_flight_reserved = [bin(x).count('1') for x in numbers([held & reg(f'{intake}.reserved'),
                                                                       reg(f'{sc}.stage_reserved[1]'),
                                                                       reg(f'{sc}.stage_reserved[2]'),
                                                                       reg(f'{sc}.stage_reserved[3]')])]
            marked_in_flight = [bin(x).count('1') for x in numbers([held & reg(f'{intake}.marked'),
                                                                     reg(f'{sc}.stage_marked[1]'),
                                                                     reg(f'{sc}.stage_marked[2]'),
                                                                     reg(f'{sc}.stage_marked[3]')])]
            reserved = [o + i for o, i in zip(owed_reserved, in_flight_reserved)]
            queue_room = word_of([int(f >= r + 7) for f, r in zip(free, reserved)])
            queue_room_spare = word_of([int(f >= r + 8) for f, r in zip(free, reserved)])

            # write queue
            write_used = [(t - h) % 16 for h, t in zip(numbers(vec(f'{miss}.write_head', 4)), numbers(vec(f'{miss}.write_tail', 4)))]
            write_room = word_of([int(u < 8) for u in write_used])
            write_room_spare = word_of([int(u < 7) for u in write_used])
            targets[f'{sc}_write_room'] = write_room
            targets[f'{sc}_queue_room'] = queue_room
            targets[f'{sc}_queue_room_spare'] = queue_room_spare
            fill_room = queue_room_spare | write_room_spare
            targets[f'{sc}_fill_room'] = fill_room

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
            fill_terms = []
            for y in range(2):
                cw = lane[y]['check_writeback']
                evict_write = cw & ((act_writeback & write_room_spare) | (~act_writeback & write_room & M))
                evict_request = cw & ~evict_write & M
                fill_go = lane[y]['fill_op'] & ~(evict_request & ~fill_queue) & M
                fill_done |= fill_go
                targets[f'{sc}_evict_select{y}'] = lane[y]['fill_op'] & evict_request
                targets[f'{sc}_writeback{y}'] = lane[y]['act_eviction'] | (lane[y]['fill_op'] & evict_write)
                fill_terms.append(fill_go & ((fill_request & fill_queue & ~evict_request) | evict_request))
                targets[f'{sc}_fill_go{y}'] = fill_go
            targets[f'{sc}_fill_done'] = fill_done

            # allocation, for the fallback requests
            free_entries = numbers(vec(f'{miss}.free_entries', 6))
            act_marked = reg(f'{sc}.stage_marked[3]')
            ordinary_ok = word_of([int(f > k + 4) for f, k in zip(free_entries, marked_in_flight)])
            any_free = word_of([int(f != 0) for f in free_entries])
            may_allocate = (act_marked & any_free) | (~act_marked & ordinary_ok & M)
            lookups, rows = lookup_of[sc]
            current = [numbers([reg(f'{miss}.valid[{k}]') & ~reg(f'{miss}.entry[{k}].stale') & M]) for k in range(ENTRIES)]
            joined = word_of([int(any(current[k][p] and rows[k][p] == lookups[p] for k in range(ENTRIES))) for p in range(WIDTH)])

            # each lane's request push, which the ECO takes over for fills, since the netlist may
            # build a fill's push from the queue room rather than from the fill's own terms
            matched = [0] * WIDTH
            for k in range(ENTRIES):
                pending = numbers(vec(f'{miss}.entry[{k}].pending', 4))
                for p in range(WIDTH):
                    if current[k][p] and rows[k][p] == lookups[p]:
                        matched[p] |= pending[p]
            capped = word_of([int(x == 8) for x in matched])
            blind_victim = act_marked & ~reg(f'{sc}.stage_reserved[3]') & M
            cap_request = capped & (~blind_victim | queue_room) & M
            fallback = act_miss & ((joined & cap_request) | (~joined & ~act_marked & ~may_allocate)) & M
            threshold = numbers(vec('u_window.row_threshold', 10))
            for y in range(2):
                check_count = numbers(vec(f'{cache}.lane[{y}].check_count', 10))
                reached = word_of([int(min(c + 1, 1023) >= t) for c, t in zip(check_count, threshold)])
                hit_request = lane[y]['hit_update'] & reached & (~blind_victim | queue_room) & M
                targets[f'{sc}_request_push{y}'] = hit_request | (fallback & lane[y]['miss']) | fill_terms[y]
            # allocation of a miss entry, and each entry's match term
            alloc_cond = act_miss & ~joined & may_allocate & M
            targets[f'{sc}_allocate_cond'] = alloc_cond
            for k in range(ENTRIES):
                targets[f'{sc}_match{k}'] = word_of([int(current[k][p] and rows[k][p] == lookups[p]) for p in range(WIDTH)])

            # offer terms of the queue
            stored_count = numbers(vec(f'{mitig}.stored_count', 4))
            trr_valid = reg(f'{mitig}.trr_valid')
            enable = reg('u_cdc.config_enable') & reg('u_window.swept')
            take_owes = trr_valid & value[f'trr{sc[-1]}_ready'] & enable
            in_flight = [bin(x).count('1') for x in numbers([held, reg(f'{sc}.stage_act[1]'), reg(f'{sc}.stage_act[2]'), reg(f'{sc}.stage_act[3]')])]
            entries_ok = word_of([int(f >= k + 4) for f, k in zip(free_entries, marked_in_flight)])
            queue_ok = word_of([int(f >= i + 3) for f, i in zip(free, in_flight)])
            owing = word_of([int(o != 0) for o in owed])
            normal_ok = ~owing & ~take_owes & entries_ok & queue_ok & M
            targets[f'{sc}_normal_ok'] = normal_ok
            targets[f'{sc}_offer_ok'] = (~enable | normal_ok) & M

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
            use_lane1 = reg(f'{miss}.candidate_valid[1]') & ~(issue_valid & issue_macro) & M
            targets[f'{sc}_use_lane0'] = use_lane0
            targets[f'{sc}_use_lane1'] = use_lane1

        return value, targets

    # an entry's ready term may have no net of its own; make_edits builds it from the entry's
    # fillable term, which every entry has
    runs = [simulate('biased'), simulate('random'), simulate('random'), simulate('edges'), simulate('ladder')]
    value, targets = runs[0]
    points = {}
    missing = []
    for name, target in targets.items():
        found = sorted(n for n, w in value.items() if w == target
                       and all(other.get(n) == more[name] for other, more in runs[1:]))
        inverted = sorted(n for n, w in value.items() if w == (~target & M)
                          and all(other.get(n) == (~more[name] & M) for other, more in runs[1:]))
        ones = bin(target).count('1')
        if not found and not inverted and not re.match(r'u_sc[01]_(ready|fillable|normal_ok|offer_ok|queue_room)', name):
            missing.append(name)
        points[name] = {'nets': found, 'inverted': inverted}
        print(f'{name:26s} ones {ones:5d} {len(found):3d} nets {found[:3]}  inverted {len(inverted)} {inverted[:2]}')

    def has(name):
        return bool(points[name]['nets'] or points[name]['inverted'])

    for sc in SUBCHANNELS:
        if not has(f'{sc}_offer_ok') and not has(f'{sc}_normal_ok'):
            missing.append(f'{sc}_offer_ok')
        for k in range(ENTRIES):
            def has(name):
                return bool(points[name]['nets'] or points[name]['inverted'])
            if not (has(f'{sc}_ready{k}_0') and has(f'{sc}_ready{k}_1')) and not has(f'{sc}_fillable{k}'):
                missing.append(f'{sc}_fillable{k}')

    # a ready net whose driver reads, within two levels, a net of its entry's fillable term takes
    # the retry room through that term, and needs no gate of its own
    drivers = {}
    driver_cells = {}
    for cell, inst, pins in sim.insts:
        for pin, net in pins.items():
            if pin in ('Y', 'QN', 'CON', 'SN'):
                drivers[net] = pins
                driver_cells[net] = cell

    def fanin(net, depth):
        seen = {net}
        front = [net]
        for _ in range(depth):
            after = []
            for n in front:
                for pin, m in drivers.get(n, {}).items():
                    if pin not in ('Y', 'QN', 'CON', 'SN') and m not in seen:
                        seen.add(m)
                        after.append(m)
            front = after
        return seen

    for sc in SUBCHANNELS:
        for k in range(ENTRIES):
            fillable = points[f'{sc}_fillable{k}']
            fillable_nets = set(fillable['nets']) | set(fillable['inverted'])
            for y in range(2):
                ready = points[f'{sc}_ready{k}_{y}']
                nets = ready['nets'] + ready['inverted']
                ready['fed'] = bool(nets) and bool(fillable_nets) and all(fanin(n, 2) & fillable_nets for n in nets)

    # a point whose true nets are all inverters of its complement nets is taken over from the
    # complement, which saves the inverters around the gate
    for name, point in points.items():
        def inverts_complement(net):
            return driver_cells.get(net, '').startswith('INV') and drivers[net].get('A') in point['inverted']
        point['root_inverted'] = bool(point['inverted']) and all(inverts_complement(n) for n in point['nets'])

    flops = {}
    for sc in SUBCHANNELS:
        miss = f'{sc}.u_miss'
        for b in range(10):
            flops[f'{sc}_candidate_entry{b}'] = register(f'{miss}.candidate_entry[{b}]')
        for name in ('candidate_valid[0]', 'candidate_valid[1]', 'fill_hold', 'fill_request'):
            flops[f'{sc}_{name}'] = register(f'{miss}.{name}')
        for name in ('held', 'read_cycle', 'issue_row[0]', 'issue_row[1]'):
            flops[f'{sc}_intake_{name}'] = register(f'{sc}.u_intake.{name}')
        for k in range(ENTRIES):
            flops[f'{sc}_row0_{k}'] = register(f'{miss}.entry[{k}].row[0]')
            flops[f'{sc}_row1_{k}'] = register(f'{miss}.entry[{k}].row[1]')
        for y in range(2):
            flops[f'{sc}_check_valid{y}'] = register(f'{sc}.u_cache.lane[{y}].check_valid')
            flops[f'{sc}_stage_fill{y}'] = register(f'{sc}.u_cache.lane[{y}].stage_fill')
        mitig = f'{sc}.u_mitig'
        for b in range(4):
            flops[f'{sc}_stored_count{b}'] = register(f'{mitig}.stored_count[{b}]')
            flops[f'{sc}_owed{b}'] = register(f'{mitig}.owed[{b}]')
        for name in ('trr_valid', 'blind', 'throttle'):
            flops[f'{sc}_{name}'] = register(f'{mitig}.{name}')
        for name in ('reserved', 'throttle_previous', 'throttle_earlier'):
            flops[f'{sc}_intake_{name}'] = register(f'{sc}.u_intake.{name}')
        for k in range(ENTRIES):
            flops[f'{sc}_held{k}'] = register(f'{miss}.entry[{k}].held')
        for b in (1, 2, 3):
            flops[f'{sc}_stage_act{b}'] = register(f'{sc}.stage_act[{b}]')
            flops[f'{sc}_stage_reserved{b}'] = register(f'{sc}.stage_reserved[{b}]')
            flops[f'{sc}_stage_marked{b}'] = register(f'{sc}.stage_marked[{b}]')
        flops[f'{sc}_intake_marked'] = register(f'{sc}.u_intake.marked')
        flops[f'{sc}_offered_blind'] = register(f'{mitig}.offered_blind')
        flops[f'{sc}_split'] = register(f'{sc}.u_group.split')
        for y in range(2):
            cache = f'{sc}.u_cache.lane[{y}]'
            flops[f'{sc}_check_hit{y}'] = register(f'{cache}.check_hit')
            for b in range(10):
                flops[f'{sc}_check_count{y}_{b}'] = register(f'{cache}.check_count[{b}]')
            for w in range(8):
                flops[f'{sc}_check_target{y}_{w}'] = register(f'{cache}.check_target[{w}]')
                flops[f'{sc}_update_valid{y}_{w}'] = register(f'{cache}.update_data[{30 * w + 29}]')
        for b in range(6):
            flops[f'{sc}_free_entries{b}'] = register(f'{miss}.free_entries[{b}]')
        for b in range(4):
            flops[f'{sc}_write_head{b}'] = register(f'{miss}.write_head[{b}]')
            flops[f'{sc}_write_tail{b}'] = register(f'{miss}.write_tail[{b}]')
        flops[f'{sc}_fill_retry_valid'] = register(f'{miss}.fill_retry_valid')
        for k in range(ENTRIES):
            for b in range(4):
                flops[f'{sc}_pending{k}_{b}'] = register(f'{miss}.entry[{k}].pending[{b}]')
            flops[f'{sc}_valid{k}'] = register(f'{miss}.valid[{k}]')
        for b in range(5):
            flops[f'{sc}_fill_retry_entry{b}'] = register(f'{miss}.fill_retry_entry[{b}]')
            flops[f'{sc}_fill_slot_entry{b}'] = register(f'{miss}.fill_slot_entry[{b}]')
    for b in range(10):
        flops[f'row_threshold{b}'] = register(f'u_window.row_threshold[{b}]')
    flops['config_enable'] = register('u_cdc.config_enable')
    flops['swept'] = register('u_window.swept')
    result = {'points': points, 'flops': flops, 'missing': missing}
    with open(out, 'w') as f:
        json.dump(result, f, indent=1, sort_keys=True)
    if missing:
        raise SystemExit('find_points: no net for ' + ' '.join(missing))


if __name__ == '__main__':
    main()
