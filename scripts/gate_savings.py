#!/usr/bin/env python3
"""Clock pin power of the registers behind each clock gate of revision C, before and after.

Reads the per-register clock pin power that scripts/power_table.tcl writes (clock_pins.tsv) for a
run before the gates and one after, and the after run's per-instance power (power.tsv) for the
gates themselves. Each gate's registers are matched by name in both runs. The saving counts the
registers' clock pins and the gate's own power, not the clock tree buffers, which the unit tables
give.

usage: gate_savings.py LEVEL BEFORE_DIR AFTER_DIR DUTY_FILE OUT
"""
import re
import sys

# gate, then the register groups behind it in the run after and in the run before
GATES = {
    "dpoa_stream": [
        ("u_ebuf.u_write_pair0_gate", ["u_ebuf.wr_row_pair0", "u_ebuf.wr_data_pair0"], None),
        ("u_ebuf.u_write_pair1_gate", ["u_ebuf.wr_row_pair1", "u_ebuf.wr_data_pair1"], None),
        ("u_ebuf.u_read_pair0_gate", ["u_ebuf.pair0_data"], None),
        ("u_ebuf.u_read_pair1_gate", ["u_ebuf.pair1_data"], None),
    ] + [
        (f"u_sdp_store.g_slot[{slot}].u_desc_gate",
         [f"u_sdp_store.g_slot[{slot}].{name}" for name in ("start", "size", "tail", "tag")],
         [f"u_sdp_store.{name}_table[{slot}]" for name in ("start", "size", "tail", "tag")])
        for slot in range(4)
    ] + [
        ("u_sdp_store.u_read_select_gate", ["u_sdp_store.read_select"], None),
        ("u_sdp_store.u_read_data_gate", ["u_sdp_store.read_data"], None),
        ("u_ingress.u_s2_header_gate", ["u_ingress.s2_align", "u_ingress.s2_size", "u_ingress.s2_tail"], None),
        ("u_ingress.u_s3_header_gate", ["u_ingress.s3_size", "u_ingress.s3_tail"], None),
        ("u_ingress.u_store_gate", ["u_ingress.start_ptr", "u_ingress.wa_count", "u_ingress.ps_ahead",
                                    "u_ingress.lo_ptr", "u_ingress.hi_ptr", "u_ingress.size_current"], None),
        ("u_ingress.u_freed_gate", ["u_ingress.wf_west", "u_ingress.pf_west"], None),
        ("u_ingress.u_m_ahead_gate", ["u_ingress.m_ahead"], None),
        ("u_ingress.u_m_stamp_gate", ["u_ingress.m_stamp"], None),
        ("u_dpll.u_m_east1_gate", ["u_dpll.m_east1"], None),
        ("u_dpll.u_m_east2_gate", ["u_dpll.m_east2"], None),
        ("u_dpll.u_base_gate", ["u_dpll.base"], None),
        ("u_dpll.u_integ_gate", ["u_dpll.integ"], None),
        ("u_egress.u_freed_gate", ["u_egress.packets_freed", "u_egress.words_freed"], None),
        ("u_egress.u_send_gate", ["u_egress.to_send", "u_egress.send_ptr"], None),
        ("u_egress.u_tail_gate", ["u_egress.trim_q", "u_egress.tail_q"], None),
        # Release 1.5 held bit 4 of the mask in a spare flop, put to use by its metal-only change
        ("u_regs.u_settings_gate", ["u_regs.enable", "u_regs.fill_target", "u_regs.alarm_mask"],
         ["u_regs.enable", "u_regs.fill_target", "u_regs.alarm_mask", "spare_regs_sdfhx1_1"]),
    ],
    "dpoa_top": [
        ("u_demux.u_hop_gate", ["u_demux.hop_valid", "u_demux.hop_id"], None),
    ] + [
        entry
        for link in ("u_link0", "u_link1")
        for entry in (
            (f"{link}.u_mtp_gate", [f"{link}.mtp"], None),
            (f"{link}.u_shadow_gate", [f"{link}.shadow_owned", f"{link}.shadow_stream"], None),
            (f"{link}.u_active_gate", [f"{link}.active_owned", f"{link}.active_stream"], None),
            (f"{link}.g_pair[0].u_pair_gate", [f"{link}.g_pair[0]."], None),
            (f"{link}.g_pair[1].u_pair_gate", [f"{link}.g_pair[1]."], None),
        )
    ],
}


def fail(text):
    sys.exit(f"FAIL: {text}")


def read_tsv(path, columns):
    rows = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != columns:
                    fail(f"{path}:{number}: {columns} fields expected")
                rows.append(fields)
    except OSError as error:
        fail(str(error))
    return rows


def clock_pin_power(directory):
    power = {}
    for name, _pin, _density, watts in read_tsv(f"{directory}/clock_pins.tsv", 4):
        power[name] = float(watts)
    return power


def group_power(power, groups):
    # a group name matches a register of that vector (name[bit]...), of that array element, or of
    # that generate scope (a name that ends in a dot)
    total = 0.0
    count = 0
    for name, watts in power.items():
        for group in groups:
            if name.startswith(group) and (group.endswith(".") or re.match(r"[\[$]", name[len(group):] or "$")):
                total += watts
                count += 1
                break
    return total, count


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in GATES:
        fail("usage: gate_savings.py dpoa_stream|dpoa_top BEFORE_DIR AFTER_DIR DUTY_FILE OUT")
    level, before_dir, after_dir, duty_path, out_path = sys.argv[1:]
    before = clock_pin_power(before_dir)
    after = clock_pin_power(after_dir)
    cell_power = {fields[0]: float(fields[4]) for fields in read_tsv(f"{after_dir}/power.tsv", 5)}

    duty = {}
    with open(duty_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4 and fields[1].endswith("gate"):
                duty[fields[1]] = fields[3]

    lines = [f"generated by scripts/gate_savings.py from the power tables' work folders {before_dir} and {after_dir}",
             "",
             "Clock pin power of the registers behind each revision C gate in mW, before and after, the",
             "gate's own power, and the net saving. Clock tree buffers are not counted here.",
             "",
             f"{'gate':40s} {'bits':>5s} {'duty %':>7s} {'before':>8s} {'after':>8s} {'gate':>7s} {'saving':>8s}"]
    totals = [0.0, 0.0, 0.0]
    for gate, groups, before_groups in GATES[level]:
        power_before, bits_before = group_power(before, before_groups or groups)
        power_after, bits_after = group_power(after, groups)
        if not bits_after or bits_after != bits_before:
            fail(f"{gate}: {bits_after} registers after, {bits_before} before")
        gate_cell = gate + ".u_icg"
        if gate_cell not in cell_power:
            fail(f"{gate_cell} is not in {after_dir}/power.tsv")
        if gate not in duty:
            fail(f"{gate} is not in {duty_path}")
        gate_mw = 1e3 * cell_power[gate_cell]
        saving = 1e3 * (power_before - power_after) - gate_mw
        totals[0] += 1e3 * power_before
        totals[1] += 1e3 * power_after
        totals[2] += gate_mw
        lines.append(f"{gate:40s} {bits_after:5d} {duty[gate]:>7s} {1e3 * power_before:8.3f} {1e3 * power_after:8.3f}"
                     f" {gate_mw:7.3f} {saving:8.3f}")
    lines.append(f"{'total':40s} {'':5s} {'':7s} {totals[0]:8.3f} {totals[1]:8.3f} {totals[2]:7.3f}"
                 f" {totals[0] - totals[1] - totals[2]:8.3f}")
    with open(out_path, "w") as file:
        file.write("\n".join(lines) + "\n")


main()
