#!/usr/bin/env python3
# ============================================================================
# break_copy.py
# Broken copies of the own checks' inputs
# ============================================================================

import re
import sys

LOGIC = re.compile(r"^( (?:AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|INV|BUF|MAJ)\w*)_ASAP7_75t_L ", re.M)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def late_clock(text):
    # Source latency on core_clk pushes every sink past its limit.
    return text + "\nset_clock_latency -source 200 [get_clocks core_clk]\n"


def late_slices(text):
    # Each H-tree leaf buffer set to 150 ps, about 130 ps over its own
    # delay, puts the top's registers far ahead of the slices' registers.
    lines = [f"set_assigned_delay -cell -from [get_pins clock_h2_{column}/A] "
             f"-to [get_pins clock_h2_{column}/Y] 150" for column in range(4)]
    return text + "\n" + "\n".join(lines) + "\n"


def clock_slew_limit(text):
    return text + "\nset_max_transition -clock_path 10 [get_clocks core_clk]\n"


def short_period(text):
    changed = re.sub(r"(create_clock -name core_clk -period )\d+", r"\g<1>400", text)
    if changed == text:
        raise SystemExit("break_copy: no core_clk period found")
    return changed


def capture_hold_margin(text):
    # A hold uncertainty of 20 ps, 12 ps over the specification's, eats the
    # capture paths' margin at FF.
    return text + "\nset_clock_uncertainty -hold 20 [get_clocks core_clk]\n"


def slvt_logic(text):
    # Every logic cell of the slice moves to SLVT.
    changed, count = LOGIC.subn(r"\1_ASAP7_75t_SL ", text)
    if not count:
        raise SystemExit("break_copy: no LVT logic cell found")
    return changed


def scan_enable_low(text):
    # The first scan flop of the slice loses its scan enable, so its chain
    # captures functional data in shift.
    changed, count = re.subn(r"(SDFH\w+ [^;]*?\.SE\()[^)]*(\))", r"\g<1>1'b0\2", text, count=1)
    if not count:
        raise SystemExit("break_copy: no scan flop found")
    return changed


def clockless_register(text):
    # The leaf buffer that clocks a configuration register, which is no
    # spare, passes no clock, so the registers on its leaf have none.
    return text + ("\nset register_clock [lindex [get_pins {u_axi_regs.ar_addr*/CLK}] 0]\n"
                   "set_disable_timing [get_cells -of_objects [get_pins -of_objects "
                   "[get_nets -of_objects $register_clock] -filter \"direction == output\"]]\n")


def ir_tripled(text):
    def triple(match):
        return f"{float(match.group(1)) * 3:6.2f} mV  {float(match.group(2)) * 3:6.3f} %"
    changed, count = re.subn(r"([0-9.]+) mV\s+([0-9.]+) %", triple, text)
    if not count:
        raise SystemExit("break_copy: no drop found")
    return changed


CASES = {function.__name__: function for function in
         (late_clock, late_slices, clock_slew_limit, short_period, capture_hold_margin, slvt_logic,
          scan_enable_low, clockless_register, ir_tripled)}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        raise SystemExit(f"usage: break_copy.py {{{','.join(CASES)}}} INPUT OUTPUT")
    case, source, target = sys.argv[1:]
    with open(target, "w") as out:
        out.write(CASES[case](open(source).read()))
