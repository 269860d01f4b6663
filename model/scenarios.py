import argparse
import random

from cell import tag_of
from link_layer import Bench
from mru_model import LINKS, RX_CREDITS, Mru

UNICAST_GROUP = 0
FANOUT_ZERO_GROUP = 100


def unicast_groups(mru):
    for output in range(LINKS):
        mru.write_group(UNICAST_GROUP + output, 1 << output)


def sustained(depth=3, loop=3, clocks=1400, window=(200, 1400), seed=1):
    mru = Mru(egress_depth=depth, credit_loop=loop)
    unicast_groups(mru)
    bench = Bench(mru, seed)
    rng = random.Random(seed)
    target = list(range(LINKS))
    rng.shuffle(target)
    for clock in range(clocks):
        for link in range(LINKS):
            bench.offer(link, UNICAST_GROUP + target[link], rng.getrandbits(1))
    bench.run(clocks + 8)

    start, end = window
    rates = []
    for output, link in enumerate(bench.links):
        copies = sum(1 for clock, _ in link.received if start <= clock < end)
        rates.append(1000 * copies // (end - start))
    latencies = [min(r.copies.values()) - r.rx_clock for r in bench.records.values()
                 if r.rx_clock is not None and start <= r.rx_clock and r.copies]
    return {
        "depth": depth,
        "loop": loop,
        "target": target,
        "rates": rates,
        "link_rate_permille": min(rates),
        "latency_cell_clocks": max(latencies),
        "errors": bench.errors + bench.order_errors(),
    }


def scenario_line_rate(seed):
    results = [sustained(3, 3, seed=seed), sustained(3, 4, seed=seed)]
    for result in results:
        print(f"EGRESS_DEPTH {result['depth']}, credit loop L = {result['loop']} slots")
        print(f"  input to output    {result['target']}")
        print(f"  per output permille {result['rates']}")
        print(f"  link_rate_permille  {result['link_rate_permille']}")
        label = "latency_cell_clocks" if result["link_rate_permille"] >= 1000 else "largest latency (queued)"
        print(f"  {label:19} {result['latency_cell_clocks']}")
        print(f"  copy check faults   {len(result['errors'])}")
    return results


def credit_trace(depth, loop, first, last, seed=1):
    mru = Mru(egress_depth=depth, credit_loop=loop)
    unicast_groups(mru)
    mru.trace = []
    bench = Bench(mru, seed)
    for clock in range(last + 8):
        bench.offer(0, UNICAST_GROUP, 0)
    credits = {}
    for _ in range(last + 1):
        credits[mru.clock] = mru.staging_credits[0]
        bench.step()
    rows = []
    for slot in range(first, last + 1):
        events = {}
        for t, link, event, copy in mru.trace:
            if t == slot and link == 0 and copy is not None:
                events.setdefault(event, []).append(copy.grant_slot)
        rows.append((slot, credits[slot], events))
    return rows


def scenario_credit_loop(seed):
    table = []
    for depth in range(1, 5):
        row = [depth]
        for loop in (3, 4):
            row.append(sustained(depth, loop, clocks=900, window=(300, 900), seed=seed)["link_rate_permille"])
        table.append(row)

    for loop in (3, 4):
        print(f"output 0, EGRESS_DEPTH 3, L = {loop}: events by slot (numbers are grant slots)")
        print("  slot  credits  grant  land  reserve  return  depart")
        for slot, credits, events in credit_trace(3, loop, 10, 21, seed):
            cells = [",".join(str(s) for s in events.get(e, [])) or "-"
                     for e in ("grant", "land", "reserve", "return", "depart")]
            print(f"  {slot:4}  {credits:7}  {cells[0]:>5}  {cells[1]:>4}  {cells[2]:>7}  {cells[3]:>6}  {cells[4]:>6}")
        print()
    print("EGRESS_DEPTH  rate at L = 3  rate at L = 4")
    for depth, rate3, rate4 in table:
        print(f"  {depth:10}  {rate3:13}  {rate4:13}")
    return table


def r2_case(rule=True, seed=1):
    mru = Mru(second_iteration_rule=rule)
    unicast_groups(mru)
    mru.set_age_shift(0, 0)
    mru.set_age_shift(1, 0)
    bench = Bench(mru, seed)
    bench.offer(3, UNICAST_GROUP + 1, 0, name="X1")
    bench.offer(4, UNICAST_GROUP + 1, 0, name="X2")
    bench.offer(0, UNICAST_GROUP + 1, 1, not_before=1, name="Q")
    bench.offer(0, UNICAST_GROUP + 0, 0, not_before=2, name="P")
    bench.offer(1, UNICAST_GROUP + 0, 0, not_before=2, name="R")
    slot_matches = {}
    for _ in range(16):
        slot = mru.clock
        bench.step()
        slot_matches[slot] = list(mru.matches)
    names = {r.tag: r.name for r in bench.records.values()}
    by_name = {r.name: r for r in bench.records.values()}
    sent = {}
    for output in (0, 1):
        sent[output] = [(clock, names[tag_of(cell)]) for clock, cell in bench.links[output].received]
    return {"matches": slot_matches[5], "sent": sent, "records": by_name,
            "errors": bench.errors + bench.order_errors()}


def candidate_name(x):
    return f"{x}=(input {x // 2}, class {x % 2})"


def scenario_r2(seed):
    results = {}
    for rule in (True, False):
        result = r2_case(rule, seed)
        results[rule] = result
        print(f"second-iteration rule {'on' if rule else 'off'}: slot 5")
        for iteration, phase, output, x in result["matches"]:
            print(f"  iteration {iteration} {phase:6} output {output} candidate {candidate_name(x)}")
        for output in (0, 1):
            text = ", ".join(f"{name} at {clock}" for clock, name in result["sent"][output])
            print(f"  output {output} copies (cell clock): {text}")
    return results


def r6_case(aged=True, hold=4200, seed=1):
    mru = Mru(aged_mark=aged)
    unicast_groups(mru)
    mru.set_age_shift(0, 8)
    mru.set_age_shift(1, 8)
    bench = Bench(mru, seed)
    bench.links[0].tx_enabled = False
    for n in range(3):
        bench.offer(2, UNICAST_GROUP, 0, not_before=n, name=f"F{n + 1}")
    bench.offer(0, UNICAST_GROUP, 0, not_before=3, name="A")
    bench.offer(1, UNICAST_GROUP, 0, not_before=hold - 300, name="B")
    bench.run(hold)
    bench.links[0].tx_enabled = True
    weights = {}
    while not any(phase == "accept" and output == 0 for _, phase, output, _ in mru.matches):
        weights = {}
        for descriptor in mru.heads(mru.clock).values():
            age = (mru.slot - descriptor.arrival) % 4096
            weights[bench.records[tag_of(descriptor.cell)].name] = (mru.weight(descriptor), age, descriptor.aged)
        bench.step()
    bench.run(20)
    order = [bench.records[tag_of(cell)].name for _, cell in bench.links[0].received]
    return {"order": order, "weights": weights, "errors": bench.errors}


def scenario_r6(seed):
    results = {}
    for aged in (True, False):
        result = r6_case(aged, seed=seed)
        results[aged] = result
        print(f"aged mark {'on' if aged else 'off'}: AGE_SHIFT 8, output 0 without tx credit until cell clock 4200")
        for name, (weight, age, mark) in sorted(result["weights"].items()):
            print(f"  head {name}: age {age}, aged {int(mark)}, weight {weight}")
        print(f"  output 0 order: {' '.join(result['order'])}")
    return results


def fill_queues(bench, blocked_output, per_class=20):
    bench.links[blocked_output].tx_enabled = False
    for n in range(per_class):
        for link in range(LINKS):
            for cell_class in range(2):
                bench.offer(link, UNICAST_GROUP + blocked_output, cell_class)
    bench.run(120)
    for link in bench.links:
        link.offers.clear()


def traffic_after(bench, start, blocked_output):
    tags = []
    for link in range(LINKS):
        for cell_class in range(2):
            output = (link + 1 + cell_class) % LINKS
            if output == blocked_output:
                output = (output + 1) % LINKS
            tags.append(bench.offer(link, UNICAST_GROUP + output, cell_class, not_before=start))
    bench.run(40)
    return all(bench.records[tag].copies for tag in tags)


def reset_case(kind, seed=1):
    mru = Mru()
    unicast_groups(mru)
    bench = Bench(mru, seed)
    blocked = 5
    fill_queues(bench, blocked)
    before = [list(link.rx_credits) for link in bench.links]
    queued = sum(q.count for queues in mru.queues for q in queues)
    for link in bench.links:
        link.credit_log.clear()

    if kind == "core":
        bench.run(2, core_reset=True)
    elif kind == "cell":
        bench.run(4, cell_reset=True)
        for link in bench.links:
            link.reset()
    elif kind == "divider":
        mru.divider_reset()
    elif kind == "config":
        mru.config_reset()
    bench.run(24)

    returned = [[sum(1 for _, c in link.credit_log if c == cell_class) for cell_class in range(2)]
                for link in bench.links]
    after = [list(link.rx_credits) for link in bench.links]
    if kind == "config":
        carried = None
    else:
        carried = traffic_after(bench, mru.clock, blocked)
    return {"before": before, "queued": queued, "returned": returned, "after": after,
            "carried": carried, "errors": bench.errors}


def scenario_resets(seed):
    results = {}
    print(f"queues full behind output 5 without tx credit, then one reset; {RX_CREDITS} rx credits per class")
    print("  reset    cells queued  link credits before  returned after  link credits after  all classes carried")
    for kind in ("core", "cell", "divider", "config"):
        result = reset_case(kind, seed)
        results[kind] = result
        span = lambda rows: f"{min(min(r) for r in rows)} to {max(max(r) for r in rows)}"
        carried = {True: "yes", False: "no", None: "not run"}[result["carried"]]
        print(f"  {kind:7}  {result['queued']:12}  {span(result['before']):>19}  {span(result['returned']):>14}"
              f"  {span(result['after']):>18}  {carried:>19}")
    return results


def outcome_cases(seed=1):
    mru = Mru()
    unicast_groups(mru)
    mru.write_group(FANOUT_ZERO_GROUP, 0)
    bench = Bench(mru, seed)
    cases = {}
    cases["fanout 0"] = (2, bench.offer(2, FANOUT_ZERO_GROUP, 1))
    cases["CRC error"] = (3, bench.offer(3, UNICAST_GROUP + 1, 0, corrupt=True))
    cases["class differs"] = (4, bench.offer(4, UNICAST_GROUP + 1, 1, header_class=0))
    cases["both valid bits"] = (5, bench.offer(5, UNICAST_GROUP + 1, 0, valid=3))
    cases["stored"] = (1, bench.offer(1, UNICAST_GROUP + 2, 0))

    bench.links[7].tx_enabled = False
    for n in range(RX_CREDITS + 3):
        bench.offer(6, UNICAST_GROUP + 7, 0)
    bench.run(60)
    bench.links[6].credit_log.clear()
    start = mru.clock
    cases["queue full"] = (6, bench.offer(6, UNICAST_GROUP + 7, 0, not_before=start, without_credit=True))
    bench.run(8)

    rows = {}
    for name, (link, tag) in cases.items():
        record = bench.records[tag]
        log = bench.links[link].credit_log
        if name == "queue full":
            credit = [clock - record.rx_clock for clock, _ in log if clock >= record.rx_clock]
        else:
            credit = [clock - record.rx_clock for clock, _ in log]
        rows[name] = {
            "copies": len(record.copies),
            "errors": mru.link_errors[link].word(),
            "credit": credit[0] if credit else None,
            "credits": len(credit),
        }
    return {"rows": rows, "errors": bench.errors}


def scenario_fanout_zero(seed):
    result = outcome_cases(seed)
    print("  case             copies  LINK_ERRORS  rx credit (cell clocks after rx)")
    for name, row in result["rows"].items():
        credit = "none" if row["credit"] is None else str(row["credit"])
        print(f"  {name:15}  {row['copies']:6}  0x{row['errors']:08X}  {credit}")
    return result


SCENARIOS = {
    "line-rate": scenario_line_rate,
    "r2": scenario_r2,
    "r6": scenario_r6,
    "resets": scenario_resets,
    "fanout-zero": scenario_fanout_zero,
    "credit-loop": scenario_credit_loop,
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="mru_model.py")
    parser.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    SCENARIOS[args.scenario](args.seed)
    return 0
