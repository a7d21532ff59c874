#!/usr/bin/env python3
"""Generator of the two small layouts that the routed check's fanout self-test reads.

A scan flop source_q drives, on its own net, a buffer, an inverter, sinks and a
port. fanout_over.def: 25 sinks reached through the buffer and the inverter, which
the check must fail. fanout_limit.def: 24 sinks, with a clock pin and a scan
enable pin on the same nets, which the check must pass since they do not count.
Usage: routed_check_cases.py OUT_DIR (writes both files there; nothing is committed)
"""
import pathlib
import sys

FLOP = "SDFHx1_ASAP7_75t_R"


def component_lines(extra_flops):
    comps = [("source_q", FLOP, 1080, 1080), ("fanout_buf", "BUFx2_ASAP7_75t_R", 5400, 1080),
             ("fanout_inv", "INVx1_ASAP7_75t_R", 7560, 1080)]
    for i in range(16):
        comps.append((f"sink_{i}", FLOP, (1080, 5400, 9720, 14040)[i % 4], 2160 + 1080 * (i // 4)))
    for i in range(extra_flops):
        comps.append((f"sink_{16 + i}", FLOP, (1080, 5400)[i], 7560))
    for i in range(3):
        comps.append((f"nand_{i}", "NAND2xp5_ASAP7_75t_R", 1080 + 2160 * i, 6480))
    comps.append(("gate", "ICGx1_ASAP7_75t_R", 7560, 6480))
    comps.append(("memory", "fakeram7_64x21", 20000, 10000))
    return [f"    - {n} {m} + PLACED ( {x} {y} ) N ;" for n, m, x, y in comps]


def design(name, limit_case):
    d_pins = lambda lo, hi: " ".join(f"( sink_{i} D )" for i in range(lo, hi))
    net0 = d_pins(0, 8) + (" ( memory clk )" if limit_case else "")
    net1 = "( nand_0 A ) ( nand_0 B ) ( memory ce_in ) ( memory we_in )" + (" ( sink_17 SE )" if limit_case else "")
    net2 = "( nand_1 A ) ( nand_2 A ) ( gate ENA ) " + ("( sink_16 CLK )" if limit_case else "( memory addr_in[0] )")
    comps = component_lines(2 if limit_case else 0)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
             f"COMPONENTS {len(comps)} ;", *comps, "END COMPONENTS", "PINS 1 ;",
             "    - flag + NET source_inverted + DIRECTION OUTPUT + USE SIGNAL",
             "      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 20000 ) E ;", "END PINS", "NETS 3 ;",
             "    - source_qn ( source_q QN ) ( fanout_buf A )", f"      {net0}", "      + USE SIGNAL ;",
             "    - source_buffered ( fanout_buf Y ) ( fanout_inv A )", f"      {d_pins(8, 16)}",
             f"      {net1}", "      + USE SIGNAL ;",
             "    - source_inverted ( PIN flag ) ( fanout_inv Y )", f"      {net2}", "      + USE SIGNAL ;",
             "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "fanout_over.def").write_text(design("fanout_over", False))
    (out / "fanout_limit.def").write_text(design("fanout_limit", True))


if __name__ == "__main__":
    main()
