#!/usr/bin/env python3
import argparse
import collections
import heapq
import re
import sys
from pathlib import Path

FIFO_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
READ_PIN = "B_DOUT"
WRITE_PIN = "A_DIN"
LIMIT_CYCLES = 8


class Unreadable(Exception):
    pass


# LIBERTY
def groups(text, kind):
    """Yields (name, body) of every group of one kind, found by brace depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{" % kind, text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        if depth:
            raise Unreadable(f"unbalanced group {kind} {match.group(1)}")
        yield match.group(1).strip(), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
        text = text.replace("\\\n", " ")
        for name, body in groups(text, "cell"):
            pins = {}
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, kind):
                    if "[" in pin:
                        continue
                    direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                    if not direction:
                        raise Unreadable(f"{path.name}: {name}/{pin} has no direction")
                    pins[pin] = direction.group(1)
            cell = {"pins": pins, "data": None, "stop": "clock_gating_integrated_cell" in body}
            for kind in ("ff", "latch"):
                for _, state in groups(body, kind):
                    found = re.search(r"\b(?:next_state|data_in)\s*:\s*\"([^\"]*)\"", state)
                    if not found:
                        raise Unreadable(f"{path.name}: {name} has a {kind} without a next state")
                    cell["data"] = set(re.findall(r"[A-Za-z_]\w*", found.group(1)))
            cells[name] = cell
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:,;.=]")


def bits(tokens, vectors):
    """Nets of one connection, most significant first."""
    nets = []
    for token in tokens:
        if token in "{},":
            continue
        if "'" in token:
            nets.append(None)
        elif token in vectors:
            high, low = vectors[token]
            step = -1 if high >= low else 1
            nets.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        else:
            nets.append(token.rstrip())
    return nets


def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(errors="replace"), flags=re.S)
    tokens = TOKEN.findall(text)
    vectors, instances, position = {}, [], 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            if declaration[:1] == ["["]:
                high, low = int(declaration[1]), int(declaration[3])
                for name in declaration[5:]:
                    if name != ",":
                        vectors[name] = (high, low)
            position = end + 1
        elif token in cells and position + 2 < len(tokens) and tokens[position + 2] == "(":
            name, position = tokens[position + 1], position + 3
            connections = {}
            while tokens[position] == ".":
                pin = tokens[position + 1]
                depth, start = 1, position + 3
                position = start
                while depth:
                    depth += tokens[position] == "("
                    depth -= tokens[position] == ")"
                    position += 1
                connections[pin] = bits(tokens[start:position - 1], vectors)
                if tokens[position] == ",":
                    position += 1
            if tokens[position:position + 2] != [")", ";"]:
                raise Unreadable(f"instance {name} not closed where expected")
            instances.append((token, name, connections))
            position += 2
        elif token == "assign":
            raise Unreadable("assign statements are not expected in the mapped netlist")
        elif token in ("module", "endmodule") or token == ";":
            position += 1
        elif re.match(r"^(sg13g2|RM_IHPSG13)", token):
            raise Unreadable(f"cell {token} has no Liberty view")
        else:
            position += 1
    return instances


# STAGES
# The data of a halfword must pass the two unit interfaces that the top level registers: the
# matcher output (hm_data) and the rebuild write port (fr_wr_data). Without these waypoints the
# fewest stages run through control, such as the descriptor and the ROI list copy.
WAYPOINTS = [r"^u_hit_match\.hm_data\[\d+\]", r"^u_frame_rebuild\.fr_wr_data\[\d+\]"]


def build_loads(instances, cells):
    loads = collections.defaultdict(list)
    for index, (master, _, connections) in enumerate(instances):
        pins = cells[master]["pins"]
        for pin, nets in connections.items():
            if pins.get(pin) == "input":
                for net in nets:
                    if net:
                        loads[net].append((index, pin))
    return loads


def stage_search(instances, cells, loads, seeds, routes):
    """Fewest register stages from the seed nets, whose own counts and routes are given, to every net."""
    stage = dict(seeds)
    route = dict(routes)
    heap = [(count, net) for net, count in seeds.items()]
    heapq.heapify(heap)
    while heap:
        count, net = heapq.heappop(heap)
        if count > stage[net]:
            continue
        for index, pin in loads[net]:
            master, name, connections = instances[index]
            cell = cells[master]
            if cell["stop"] or master.startswith("RM_IHPSG13"):
                continue
            cost = 0
            if cell["data"] is not None:
                if pin not in cell["data"]:
                    continue
                cost = 1
            for out_pin, nets in connections.items():
                if cell["pins"].get(out_pin) != "output":
                    continue
                for out in nets:
                    if out and count + cost < stage.get(out, 1 << 30):
                        stage[out] = count + cost
                        route[out] = route[net] + ((name,) if cost else ())
                        heapq.heappush(heap, (count + cost, out))
    return stage, route


def waypoint_outputs(instances, cells, pattern):
    outputs = []
    for master, name, connections in instances:
        if cells[master]["data"] is None or not re.match(pattern, name.lstrip("\\")):
            continue
        for pin, nets in connections.items():
            if cells[master]["pins"].get(pin) == "output":
                outputs.extend(net for net in nets if net)
    return outputs


def lane_of(name):
    found = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lib", type=Path, action="append", required=True)
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, name, text):
        nonlocal passed, failed
        print(f"{'pass' if ok else 'FAIL'} {name} {text}")
        passed += ok
        failed += not ok

    try:
        for path in [args.netlist] + args.lib:
            if not path.is_file():
                raise Unreadable(f"no file {path}")
        cells = read_liberty(args.lib)
        instances = read_netlist(args.netlist, cells)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL latency/read {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    fifos = {lane_of(name): connections for master, name, connections in instances if master == FIFO_MASTER}
    banks = {name: connections for master, name, connections in instances if master == BANK_MASTER}
    item(sorted(fifos) == [0, 1, 2, 3], "latency/fifos", f"{len(fifos)} lane FIFOs found")
    item(len(banks) == 2, "latency/banks", f"{len(banks)} event banks found")

    # Cycle 0 is the FIFO read address, so the read data is on the macro pins in cycle 1 and each
    # register stage after it adds one cycle before the bank takes the word.
    loads = build_loads(instances, cells)
    waypoints = [waypoint_outputs(instances, cells, pattern) for pattern in WAYPOINTS]
    item(all(waypoints), "latency/waypoints",
         ", ".join(f"{len(nets)} outputs of {pattern}" for nets, pattern in zip(waypoints, WAYPOINTS)))

    for lane in sorted(key for key in fifos if key is not None):
        seeds = {net: 0 for net in fifos[lane].get(READ_PIN, []) if net}
        routes = {net: () for net in seeds}
        for nets in waypoints:
            stage, route = stage_search(instances, cells, loads, seeds, routes)
            seeds = {net: stage[net] for net in nets if net in stage}
            routes = {net: route[net] for net in seeds}
        stage, route = stage_search(instances, cells, loads, seeds, routes)
        for bank_name, connections in sorted(banks.items()):
            label = f"latency/lane{lane}/{bank_name.lstrip(chr(92)).split('.')[1]}"
            targets = [net for net in connections.get(WRITE_PIN, []) if net]
            reached = [(stage[net], net) for net in targets if net in stage]
            if len(targets) != 64 or len(reached) != len(targets):
                item(False, label, f"{len(reached)} of {len(targets)} write data bits reached from the read data")
                continue
            stages, worst = max(reached)
            cycles = 1 + stages
            path = " > ".join(name.lstrip("\\") for name in route[worst])
            item(cycles <= LIMIT_CYCLES, label,
                 f"{cycles} cycles (limit {LIMIT_CYCLES}), {stages} register stages to the slowest bit; {path}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
