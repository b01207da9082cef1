#!/usr/bin/env python3
"""The anchor-flag check on damaged copies of the final netlists, each of which it must refuse."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CHECK = os.path.join(ROOT, "scripts", "anchor_flag_fanout.py")
DAMAGE = os.path.join(HERE, "damage.py")

# name, netlist damaged, damage, line the check must print
CASES = [
    ("functional_flop", "top",
     ["connect", "--instance", "u_syndrome_store.g_engine[23].u_engine.rmw_delta[5]$_DFF_P_", "--pin", "D", "--flag", "23:17"],
     r"FAIL bank 23 bit 17: reaches register \S+ u_syndrome_store\.g_engine\[23\]\.u_engine\.rmw_delta\[5\]\$_DFF_P_/D, path "),
    ("bist_scan_enable", "top",
     ["connect", "--instance", "u_bank_7.bist_fail$_DFFE_PP_", "--pin", "SE", "--flag", "7:40"],
     r"FAIL bank 7 bit 40: reaches register \S+ u_bank_7\.bist_fail\$_DFFE_PP_/SE, path "),
    ("bist_clock", "top",
     ["connect", "--instance", "u_bank_9.bist_fail$_DFFE_PP_", "--pin", "CLK", "--flag", "9:17"],
     r"FAIL bank 9 bit 17: reaches register \S+ u_bank_9\.bist_fail\$_DFFE_PP_/CLK, path "),
    ("output_port", "top",
     ["connect", "--connected-to", "out_data[0]", "--pin", "A", "--flag", "0:17"],
     r"FAIL bank 0 bit 17: reaches output port out_data\[0\], path out_data\[0\] <- "),
    ("codeword_sram", "top",
     ["connect", "--instance", "u_codeword_0_0.u_macro", "--pin", "wdata_in", "--bit", "3", "--flag", "12:40"],
     r"FAIL bank 12 bit 40: reaches sram fakeregfile_64x64 u_codeword_0_0\.u_macro/wdata_in\[3\], path "),
    ("tile_syndrome_pin", "top",
     ["connect", "--instance", "u_tile1", "--pin", "read_data_b", "--bit", "16", "--flag", "23:17"],
     r"FAIL bank 23 bit 17: reaches tile fec_tile u_tile1/read_data_b\[16\], path "),
    ("unknown_cell", "top",
     ["recell", "--connected-to-flag", "23:40", "--vt", "SL"],
     r"FAIL pichincha_fec: instance \S+ of unknown cell \S+_ASAP7_75t_SL$"),
    ("missing_bank", "top",
     ["remove", "--instance", "u_bank_31.u_macro"],
     r"FAIL 31 fakeregfile_32x46 instances, for banks 0 to 31: missing \[31\], beyond none$"),
    ("flag_without_load", "top",
     ["connect", "--instance", "u_bank_5.u_macro", "--pin", "rdata_out", "--bit", "17", "--net", "anchor_flag_spare"],
     r"FAIL bank 5 bit 17: net anchor_flag_spare has no load$"),
    ("tile_input_buffer", "tile",
     ["connect", "--connected-to", "read_data_a[39]", "--pin", "A", "--net", "read_data_a[17]"],
     r"FAIL tile read_data_a\[17\]: drives logic BUFx\S+ \S+/A, path read_data_a\[17\]$"),
    ("tile_register", "tile",
     ["connect", "--instance", "base_cube_e2[0]$_DFF_P_", "--pin", "D", "--net", "read_data_b[40]"],
     r"FAIL tile read_data_b\[40\]: drives register \S+ base_cube_e2\[0\]\$_DFF_P_/D, path read_data_b\[40\]$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the damaged copies and the logs")
    parser.add_argument("--top", default="build/flow/pichincha_fec/6_final.v")
    parser.add_argument("--tile", default="build/flow/fec_tile/6_final.v")
    parser.add_argument("--only", nargs="+", help="names of the cases to run")
    parser.add_argument("check_options", nargs=argparse.REMAINDER,
                        help="after --, options for the check (Liberty files)")
    options = parser.parse_args()
    extra = [option for option in options.check_options if option != "--"]
    os.makedirs(options.work, exist_ok=True)

    cases = [case for case in CASES if not options.only or case[0] in options.only]
    if options.only and len(cases) != len(options.only):
        sys.exit(f"anchor flag selftest: unknown case in {' '.join(options.only)}")

    # The undamaged netlists must pass, or a failure below proves nothing.
    runs = [("undamaged", None, None, r"^anchor_flag_fanout: PASS")] + cases
    wrong = []
    for name, level, damage, expected in runs:
        started = time.time()
        netlists = {"top": options.top, "tile": options.tile}
        copy = None
        if level:
            copy = os.path.join(options.work, f"{name}.v")
            made = subprocess.run([sys.executable, DAMAGE, damage[0], netlists[level], copy] + damage[1:],
                                  capture_output=True, text=True)
            if made.returncode != 0:
                wrong.append(f"{name}: the damage was not made: {made.stderr.strip()}")
                print(f"{name:18} damage not made: {made.stderr.strip()}")
                continue
            netlists[level] = copy
        result = subprocess.run([sys.executable, CHECK, "--top", netlists["top"], "--tile", netlists["tile"]] + extra,
                                capture_output=True, text=True)
        log = os.path.join(options.work, f"{name}.txt")
        with open(log, "w") as stream:
            stream.write(result.stdout + result.stderr)
        want = 0 if level is None else 1
        found = [line for line in result.stdout.splitlines() if re.search(expected, line)]
        seconds = time.time() - started
        if result.returncode != want or not found:
            wrong.append(f"{name}: exit {result.returncode}, {'no' if not found else 'a'} line like '{expected}' (see {log})")
            print(f"{name:18} WRONG, exit {result.returncode} ({seconds:.0f} s)")
            continue
        print(f"{name:18} exit {result.returncode} ({seconds:.0f} s): {found[0][:160]}")
        if copy:
            os.remove(copy)

    for line in wrong:
        print(f"WRONG {line}")
    if wrong:
        print(f"anchor flag selftest: FAIL ({len(wrong)} of {len(runs)} runs)")
        return 1
    print(f"anchor flag selftest: PASS ({len(cases)} damaged netlists refused for their damage, the undamaged pair passes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
