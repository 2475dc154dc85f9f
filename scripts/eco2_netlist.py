import argparse
import re
import sys

# STATUS reads SWEEP_BUSY as busy or the done pulse. In the level's own netlist that is one more term on the D
# pin of read data bit 9: the first cycle of a request to STATUS (address 0x02) while the done pulse is high, at
# an edge that loads no rank entry. The register holds its value at every other edge, so the term is zero there.


class NetlistError(Exception):
    pass


def instance(text, pattern):
    matches = list(re.finditer(r"^  (\S+) (\\" + pattern + r"\S*) +\((.*?)\n  \);", text, re.M | re.S))
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} instances match {pattern}")
    return matches[0]


def connection(block, pin):
    match = re.search(r"\." + pin + r"\(([^()]*?)\s*\)", block)
    if match is None:
        raise NetlistError(f"no pin {pin} in {block[:60]!r}")
    return match.group(1).strip()


def net_text(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="the level's synthesized netlist with the STATUS read term")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.netlist) as file:
            text = file.read()

        # register pins
        read_data = instance(text, re.escape("u_reg_file.rdata[9]$"))
        old_d = connection(read_data.group(3), "D")
        address = [connection(instance(text, re.escape(f"u_cfg_if.core_addr[{bit}]$")).group(3), "Q") for bit in range(8)]
        done = connection(instance(text, re.escape("u_search.sweep_done$")).group(3), "Q")
        rank_ack = connection(instance(text, re.escape("u_rank_engine.rd_ack$")).group(3), "Q")
        request = connection(instance(text, re.escape("u_cfg_if.u_req_sync.q$")).group(3), "Q")
        acknowledge = connection(instance(text, re.escape("u_reg_file.ack$")).group(3), "Q")
        rank_request = connection(instance(text, re.escape("u_reg_file.rank_rd_req$")).group(3), "Q")
        for name in ("read_data_9", "status_address_high_zero", "status_address_low_clear", "status_done", "port_idle",
                     "status_served", "status_address_high", "status_address_low", "status_read", "port_free",
                     "status_serve", "busy_or_done"):
            if re.search(r"[\s(]" + name + r"[\s)]", text):
                raise NetlistError(f"{name} is a name of the netlist already")
        if text.count("endmodule") != 1:
            raise NetlistError("the netlist must hold one flat module")

        # new D net on the register
        block = read_data.group(0)
        new_d = "read_data_9"
        changed = re.sub(r"\.D\(([^()]*?)\s*\)", f".D({new_d})", block, count=1)
        text = text[:read_data.start()] + changed + text[read_data.end():]

        # STATUS read term
        high = "status_address_high_zero"
        low = "status_address_low_clear"
        status = "status_done"
        idle = "port_idle"
        term = "status_served"
        wires = f"""  wire {high};
  wire {low};
  wire {status};
  wire {idle};
  wire {term};
  wire {new_d};
"""
        first_wire = text.find("\n  wire ")
        if first_wire < 0:
            raise NetlistError("no wire declarations")
        text = text[:first_wire + 1] + wires + text[first_wire + 1:]
        cells = f"""  sg13g2_nor4_1 status_address_high (
    .A({net_text(address[7])}),
    .B({net_text(address[6])}),
    .C({net_text(address[5])}),
    .D({net_text(address[4])}),
    .Y({high})
  );
  sg13g2_nor4_1 status_address_low (
    .A({net_text(address[3])}),
    .B({net_text(address[2])}),
    .C({net_text(address[0])}),
    .D({net_text(rank_ack)}),
    .Y({low})
  );
  sg13g2_and4_1 status_read (
    .A({high}),
    .B({low}),
    .C({net_text(address[1])}),
    .D({net_text(done)}),
    .X({status})
  );
  sg13g2_nor2_1 port_free (
    .A({net_text(acknowledge)}),
    .B({net_text(rank_request)}),
    .Y({idle})
  );
  sg13g2_and3_1 status_serve (
    .A({status}),
    .B({idle}),
    .C({net_text(request)}),
    .X({term})
  );
  sg13g2_or2_1 busy_or_done (
    .A({net_text(old_d)}),
    .B({term}),
    .X({new_d})
  );
endmodule"""
        text = text.replace("endmodule", cells, 1)
    except (NetlistError, OSError) as error:
        print(f"eco2_netlist: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as file:
        file.write(text)
    print(f"eco2_netlist: D of read data bit 9 was {old_d}, now {new_d}; done {done}, rank acknowledge {rank_ack}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
