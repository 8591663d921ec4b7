#!/usr/bin/env python3
"""Nulling clip taps in a gate netlist."""

import argparse
import random
import re
import sys

WIDTH = 4096


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": {}, "sequential": False}
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*(ff|latch|statetable)\s*\(', line)
            if match:
                cells[cell]["sequential"] = True
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return compile(expression.strip(), text, "eval")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            net = (pin_match.group(2) or "").strip().lstrip("\\")
            connections[pin_match.group(1)] = net
        instances.append((master, name, connections))
    return instances


def raw_sum(nuller, total, gain):
    signed_total = total - (1 << 17) if total & 0x10000 else total
    if ((total >> 16) ^ (total >> 15)) & 1:
        correction = ((0xFFFF if total & 0x10000 else 0) ^ (0x7FFF >> gain)) & 0xFFFF
    else:
        correction = (signed_total >> gain) & 0xFFFF
    return (nuller + correction) & 0xFFFF


def clip_reference(nuller, total, gain):
    signed_total = total - (1 << 17) if total & 0x10000 else total
    if ((total >> 16) ^ (total >> 15)) & 1:
        correction = ((0xFFFF if total & 0x10000 else 0) ^ (0x7FFF >> gain)) & 0xFFFF
    else:
        correction = (signed_total >> gain) & 0xFFFF
    signed_nuller = nuller - (1 << 16) if nuller & 0x8000 else nuller
    signed_correction = correction - (1 << 16) if correction & 0x8000 else correction
    result = (signed_nuller + signed_correction) & 0x1FFFF
    return ((result >> 16) ^ (result >> 15)) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--overflow-net", help="after a change: the old flag term, to check beat[39] D against")
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    print(f"read {len(instances)} instances")

    # find the register outputs of the update
    lane = f"u_lane{args.lane}."
    register_q = {}
    for master, name, connections in instances:
        if name.startswith(lane) and "$" in name and "Q" in connections:
            register_q[name.split("$")[0][len(lane):]] = connections["Q"]

    def register_bits(base, width):
        nets = []
        for bit in range(width):
            key = f"{base}[{bit}]" if width > 1 else base
            if key not in register_q:
                sys.exit(f"FAIL register {lane}{key} not found")
            nets.append(register_q[key])
        return nets

    fields = {
        "nuller_i": register_bits("s5_nuller_i", 16),
        "nuller_q": register_bits("s5_nuller_q", 16),
        "sum_i": register_bits("u_multiply_i.product", 17),
        "sum_q": register_bits("u_multiply_q.product", 17),
        "gain": register_bits("s5_loop_gain", 4),
        "dump": register_bits("s5_dump", 1),
        "enable": register_bits("s5_null_enable", 1),
    }

    # draw vectors near the clip limits
    vectors = []
    for _ in range(WIDTH):
        vector = {}
        for field in ("i", "q"):
            choice = random.random()
            if choice < 0.3:
                nuller = random.choice([0x7FFF - random.randrange(64), 0x8000 + random.randrange(64)])
            else:
                nuller = random.randrange(1 << 16)
            total = random.randrange(1 << 17)
            if random.random() < 0.3:
                total = random.choice([random.randrange(1 << 15), (1 << 17) - random.randrange(1, 1 << 15)])
            vector["nuller_" + field] = nuller
            vector["sum_" + field] = total
        vector["gain"] = random.choice([0, 0, 1, 14, 15, random.randrange(16)])
        vector["dump"] = random.randrange(2)
        vector["enable"] = random.randrange(2)
        vectors.append(vector)

    mask = (1 << WIDTH) - 1
    values = {"": 0}
    for field, nets in fields.items():
        for bit, net in enumerate(nets):
            signature = 0
            for index, vector in enumerate(vectors):
                if (vector[field] >> bit) & 1:
                    signature |= 1 << index
            values[net] = signature

    references = {}
    for field in ("i", "q"):
        signature = 0
        for index, vector in enumerate(vectors):
            if clip_reference(vector["nuller_" + field], vector["sum_" + field], vector["gain"]):
                signature |= 1 << index
        references["clip_" + field] = signature
        nuller_sign = 0
        raw_sign = 0
        for index, vector in enumerate(vectors):
            if vector["nuller_" + field] & 0x8000:
                nuller_sign |= 1 << index
            if raw_sum(vector["nuller_" + field], vector["sum_" + field], vector["gain"]) & 0x8000:
                raw_sign |= 1 << index
        references["clip_positive_" + field] = references["clip_" + field] & ~nuller_sign & mask
        references["clip_negative_" + field] = references["clip_" + field] & nuller_sign
        references["raw_sign_" + field] = raw_sign
    update = values[fields["dump"][0]] & values[fields["enable"][0]]
    references["update_clip_i"] = references["clip_i"] & update
    references["update_clip_q"] = references["clip_q"] & update
    references["enable_clip"] = (references["clip_i"] | references["clip_q"]) & values[fields["enable"][0]]
    for name, signature in list(references.items()):
        print(f"reference {name}: {bin(signature).count('1')} of {WIDTH} vectors set")

    # cut at every sequential output and tie
    drivers = {}
    loads = {}
    pending = []
    for master, name, connections in instances:
        cell = cells.get(master)
        for pin, net in connections.items():
            if cell and pin in cell["outputs"] and not cell["sequential"]:
                drivers[net] = (master, name, pin)
            elif cell and pin in cell["outputs"]:
                drivers[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin))
        if cell is None or cell["sequential"] or master.startswith("RM_"):
            for pin, net in connections.items():
                if net and net not in values and (cell is None or pin in cell["outputs"] or pin.endswith("DOUT")):
                    values[net] = random.getrandbits(WIDTH)
            continue
        if not cell["outputs"]:
            continue
        pending.append((master, name, connections, cell))

    for master, name, connections, cell in pending:
        for pin, function in cell["outputs"].items():
            if function in ("0", "1"):
                values[connections.get(pin, "")] = 0 if function == "0" else mask

    # ports and undriven nets take random values
    for master, name, connections, cell in pending:
        for pin, net in connections.items():
            if pin not in cell["outputs"] and net not in drivers and net not in values:
                values[net] = random.getrandbits(WIDTH)

    # evaluate the combinational cells in order
    compiled = {}
    remaining = [item for item in pending if not all(f in ("0", "1") for f in item[3]["outputs"].values())]
    while remaining:
        progress = []
        for item in remaining:
            master, name, connections, cell = item
            inputs = [net for pin, net in connections.items() if pin not in cell["outputs"]]
            if all(net in values for net in inputs):
                pins = {pin: values[net] for pin, net in connections.items() if pin not in cell["outputs"]}
                for pin, function in cell["outputs"].items():
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function)
                    if pin in connections:
                        values[connections[pin]] = eval(compiled[key], {}, {"pins": pins}) & mask
            else:
                progress.append(item)
        if len(progress) == len(remaining):
            for master, name, connections, cell in progress[:5]:
                print(f"unresolved {master} {name}")
            sys.exit(f"FAIL {len(progress)} cells left unevaluated (a loop or an undriven net)")
        remaining = progress

    # check the simulation on the beat's saturated integrator bits
    d_pins = {}
    for master, name, connections in instances:
        if name.startswith(lane + "beat[") and "$" in name and "D" in connections:
            d_pins[int(name[len(lane) + 5:].split("]")[0])] = connections["D"]
    for bit in range(16):
        expected = 0
        for index, vector in enumerate(vectors):
            total = vector["sum_i"]
            if ((total >> 16) ^ (total >> 15)) & 1:
                saturated = 0x8000 if total & 0x10000 else 0x7FFF
            else:
                saturated = total & 0xFFFF
            if (saturated >> bit) & 1:
                expected |= 1 << index
        if values.get(d_pins.get(6 + bit)) != expected:
            sys.exit(f"FAIL simulated {lane}beat[{6 + bit}] D differs from the saturated integrator")
    print("simulated beat integrator bits agree with the reference")

    # after a change, check the flag's D against its equation
    if args.overflow_net:
        if args.overflow_net not in values:
            sys.exit(f"FAIL net {args.overflow_net} not found")
        flag = values[args.overflow_net] | references["enable_clip"]
        if values.get(d_pins.get(39)) != flag:
            sys.exit(f"FAIL {lane}beat[39] D is not overflow | (s5_null_enable & (clip_i | clip_q))")
        print(f"{lane}beat[39] D equals overflow | (s5_null_enable & (clip_i | clip_q)) "
              f"on {WIDTH} vectors, {bin(flag).count('1')} of them set")

    # list every net equal to a reference or its complement
    found = 0
    for name, signature in references.items():
        for net, value in values.items():
            for polarity, target in (("true", signature), ("inverted", signature ^ mask)):
                if value == target:
                    driver = drivers.get(net, ("register", "", ""))
                    fanout = loads.get(net, [])
                    print(f"match {name} {polarity} net {net} driver {driver[0]} {driver[1]}/{driver[2]} "
                          f"loads {len(fanout)}: " + " ".join(f"{m}:{n}/{p}" for m, n, p in fanout))
                    found += 1
    print(f"{found} matches")

    # nearest nets to each clip
    for name in ("clip_positive_i", "clip_negative_i", "clip_positive_q", "clip_negative_q"):
        signature = references[name]
        ranked = sorted(values.items(), key=lambda item: min(bin(item[1] ^ signature).count("1"),
                                                              bin(item[1] ^ signature ^ mask).count("1")))
        for net, value in ranked[:6]:
            distance = min(bin(value ^ signature).count("1"), bin(value ^ signature ^ mask).count("1"))
            driver = drivers.get(net, ("register", "", ""))
            print(f"near {name} net {net} differs in {distance} driver {driver[0]} {driver[1]} loads {len(loads.get(net, []))}")


if __name__ == "__main__":
    main()
