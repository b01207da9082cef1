#!/usr/bin/env python3
"""The map of the release 1.1 tile ECO: python3 scripts/eco_map.py eco/fec_tile_release11.json

It names, for each port of eco/fec_tile_eco_terms.sv, the net of the released
tile's layout that the port taps or the pin or net that it takes over. Register
outputs and D pins are found by register name. The lane nets below were found
in the released netlist by random simulation (scripts/eco_signals.py, make
eco-signals) and, for lane 0, by the gates that read them; the equivalence
checks of the ECO's sign-off prove the result.
"""

import json
import sys

# Released lane nets, by driver pin. macro_clash of lanes 1 to 3 (lane 1's net
# is inverted); lane 0 has no macro_clash net, so the terms take over its word
# test (an OR5) and the AO221 of reasons that withhold the lane; admit of each
# lane.
NETS = {
    "macro_clash": [
        None,
        [
            "_071242_/Y",
            True
        ],
        [
            "_071307_/Y",
            False
        ],
        [
            "_058015_/Y",
            False
        ]
    ],
    "word_differs_0": "_054871_/Y",
    "withheld_0": "_081106_/Y",
    "admit": [
        "rebuffer3750/Y",
        "rebuffer3533/Y",
        "rebuffer3537/Y",
        "_091835_/Y"
    ]
}

# Buffers that drive the tile's flip ports
PORT_BUFFERS = {
    "flip_address[0]": "output5299/A",
    "flip_address[10]": "output5300/A",
    "flip_address[11]": "output5301/A",
    "flip_address[1]": "output5302/A",
    "flip_address[2]": "output5303/A",
    "flip_address[3]": "output5304/A",
    "flip_address[4]": "output5305/A",
    "flip_address[5]": "output5306/A",
    "flip_address[6]": "output5307/A",
    "flip_address[7]": "output5308/A",
    "flip_address[8]": "output5309/A",
    "flip_address[9]": "output5310/A",
    "flip_bit_a[0]": "output5311/A",
    "flip_bit_a[10]": "output5312/A",
    "flip_bit_a[11]": "output5313/A",
    "flip_bit_a[1]": "output5314/A",
    "flip_bit_a[2]": "output5315/A",
    "flip_bit_a[3]": "output5316/A",
    "flip_bit_a[4]": "output5317/A",
    "flip_bit_a[5]": "output5318/A",
    "flip_bit_a[6]": "output5319/A",
    "flip_bit_a[7]": "output5320/A",
    "flip_bit_a[8]": "output5321/A",
    "flip_bit_a[9]": "output5322/A",
    "flip_bit_b[0]": "output5323/A",
    "flip_bit_b[10]": "output5324/A",
    "flip_bit_b[11]": "output5325/A",
    "flip_bit_b[1]": "output5326/A",
    "flip_bit_b[2]": "output5327/A",
    "flip_bit_b[3]": "output5328/A",
    "flip_bit_b[4]": "output5329/A",
    "flip_bit_b[5]": "output5330/A",
    "flip_bit_b[6]": "output5331/A",
    "flip_bit_b[7]": "output5332/A",
    "flip_bit_b[8]": "output5333/A",
    "flip_bit_b[9]": "output5334/A",
    "flip_bit_b_valid[0]": "output5335/A",
    "flip_bit_b_valid[1]": "output5336/A",
    "flip_valid[0]": "output5337/A",
    "flip_valid[1]": "output5338/A"
}

m = {"prefix": "eco11_", "register_prefix": {"second_": "u_flip_queue.", "late_": ""},
     "masters": {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_SL": "SDFHx1_ASAP7_75t_SL"},
     "scan": {"enable": "scan_en", "chain_load": "output5351/A", "enable_pin": "SE", "in_pin": "SI", "out_pin": "QN"},
     "inputs": {}, "outputs": {}}
inputs = m["inputs"]
outputs = m["outputs"]
I, O = inputs, outputs
I["clk"] = {"pin": "u_flip_queue.flip_valid[0]$_SDFF_PP0_/CLK"}
I["rst"] = {"pin": "rebuffer3764/Y"}
for i in range(5): I[f"turn_index_e1_n[{i}]"] = {"pin": f"turn_index_e1[{i}]$_DFF_P_/QN"}
for q in range(2):
    for k in range(24): I[f"next_flip_{q}_n[{k}]"] = {"pin": f"u_schedule.next_flip_{q}[{k}]$_DFF_P_/QN"}
for l in range(4):
    n = 2 * l + 1
    for b in range(5): I[f"key_b[{5*l+b}]"] = {"pin": f"u_flip_queue.copy_key[{n}][{b}]$_DFF_P_/D"}
    for b in range(6):
        I[f"address_b[{6*l+b}]"] = {"pin": f"u_flip_queue.copy[{n}][{b}]$_DFF_P_/D"}
        I[f"bit_b[{6*l+b}]"] = {"pin": f"u_flip_queue.copy[{n}][{6+b}]$_DFF_P_/D"}
    p = f"g_lane[{l}].u_lane."
    I[f"admit[{l}]"] = {"pin": NETS["admit"][l]}
    I[f"active_n[{l}]"] = {"pin": p + "active_e3$_SDFF_PP0_/QN"}
    for b in range(5): I[f"turn_bits_n[{5 * l + b}]"] = {"pin": p + f"turn_bits_e3[{b}]$_DFF_P_/QN"}
    I[f"valid_a_n[{l}]"] = {"pin": p + "valid_e3[0]$_DFF_P_/QN"}
    I[f"valid_b_n[{l}]"] = {"pin": p + "valid_e3[1]$_DFF_P_/QN"}
    for f, port in ((0, "flip_a_n"), (1, "flip_b_n")):
        for b in range(10):
            reg = f"word_e3[{f}][{b}]" if b < 5 else f"macro_e3[{f}][{b - 5}]" if b < 8 else f"word_mod3_e3[{f}][{b - 8}]"
            I[f"{port}[{10 * l + b}]"] = {"pin": p + reg + "$_DFF_P_/QN"}
I["word_differs_0"] = {"pin": NETS["word_differs_0"]}
O["word_differs_0_withdrawn"] = {"net_at": NETS["word_differs_0"]}
I["macro_clash_n_1"] = {"pin": NETS["macro_clash"][1][0]}
O["macro_clash_n_1_withdrawn"] = {"net_at": NETS["macro_clash"][1][0]}
I["macro_clash_2"] = {"pin": NETS["macro_clash"][2][0]}
O["macro_clash_2_withdrawn"] = {"net_at": NETS["macro_clash"][2][0]}
I["macro_clash_3"] = {"pin": NETS["macro_clash"][3][0]}
O["macro_clash_3_withdrawn"] = {"net_at": NETS["macro_clash"][3][0]}
for i in range(128): I[f"mirror_n[{i}]"] = {"pin": f"mirror_e3[{i}]$_DFF_P_/QN"}
for i in range(2): I[f"frame_mod3_n[{i}]"] = {"pin": f"frame_mod3_e3[{i}]$_DFF_P_/QN"}
I["withheld_0"] = {"pin": NETS["withheld_0"]}
O["withheld_0_eco"] = {"net_at": NETS["withheld_0"]}
for q in range(2):
    for name, port, width in (("port_valid", "flip_valid", 1), ("port_bit_b_valid", "flip_bit_b_valid", 1),
                              ("port_address", "flip_address", 6), ("port_bit_a", "flip_bit_a", 6), ("port_bit_b", "flip_bit_b", 6)):
        for b in range(width):
            bit = q if width == 1 else 6 * q + b
            pin = PORT_BUFFERS[f"{port}[{bit}]"]
            I[f"{name}[{bit}]"] = {"pin": pin}
            O[f"{name}_eco[{bit}]"] = {"pin": pin}
m["generated_by"] = "python3 scripts/eco_map.py " + sys.argv[1]
with open(sys.argv[1], "w") as handle:
    json.dump(m, handle, indent=1)
    handle.write("\n")
