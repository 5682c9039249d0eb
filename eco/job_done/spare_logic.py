# ============================================================================
# spare_logic.py : job-done logic as spare gates of the control band
# ============================================================================

# The next-state functions are those of the patched RTL's six registers,
# written in the band's spare types. Flops have only QN, so every register
# is read inverted (q_*) and its D takes the true next state. A signal is
# either new (an output below) or a tap of release 1.3's netlist, found by
# its function and taken where it is nearest to the spare that reads it.

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# ('pin', register, pin) is that pin's net. ('equal', expression) is any net
# that equals the expression of register outputs R(name) and ports P(name)
# on every simulated pattern. ('tie', level) is the spare group's tie net.
TAPS = {
    "q_job_active":   ("pin", "u_ctrl.job_active", "QN"),
    "job_active_next": ("pin", "u_ctrl.job_active", "D"),
    "q_port_valid":   ("pin", "u_in_feeder.port_valid", "QN"),
    "q_expect_last":  ("pin", "u_in_feeder.port_expect_last", "QN"),
    "q_out_first":    ("equal", "~R('u_out_collector.out_first')"),
    "core_reset":     ("equal", "~R('u_ctrl.core_rst_n')"),
    "report_load":    ("equal", "(R('u_ctrl.report_pending') | R('u_ctrl.flags_pending[0]') | R('u_ctrl.flags_pending[1]')"
                                " | R('u_ctrl.flags_pending[2]')) & ~R('u_report_cdc.request')"
                                " & ~R('u_report_cdc.u_acknowledge_sync.stage2') & ~R('u_report_cdc.guard[0]')"
                                " & ~R('u_report_cdc.guard[1]') & ~R('u_report_cdc.guard[2]') & ~R('u_report_cdc.guard[3]')"),
    "report_load_n":  ("equal", "~((R('u_ctrl.report_pending') | R('u_ctrl.flags_pending[0]') | R('u_ctrl.flags_pending[1]')"
                                " | R('u_ctrl.flags_pending[2]')) & ~R('u_report_cdc.request')"
                                " & ~R('u_report_cdc.u_acknowledge_sync.stage2') & ~R('u_report_cdc.guard[0]')"
                                " & ~R('u_report_cdc.guard[1]') & ~R('u_report_cdc.guard[2]') & ~R('u_report_cdc.guard[3]'))"),
    "capture":        ("equal", "R('u_report_cdc.u_request_sync.stage2') & ~R('u_report_cdc.acknowledge')"),
    "capture_n":      ("equal", "~(R('u_report_cdc.u_request_sync.stage2') & ~R('u_report_cdc.acknowledge'))"),
    "update_n":       ("equal", "~(R('u_report_cdc.dst_valid') & R('u_report_cdc.dst_data[99]'))"),
    "fabric_reset":   ("equal", "~R('u_fabric_reset_sync.stage2')"),
    "fabric_run":     ("equal", "R('u_fabric_reset_sync.stage2')"),
    "enable_write":   ("equal", "R('u_ahb_regs.data_write') & ADDRESS(6) & R('u_fabric_reset_sync.stage2')"),
    "enable_keep":    ("equal", "~R('u_ahb_regs.data_write') & R('u_fabric_reset_sync.stage2')"
                                " | ~ADDRESS(6) & R('u_fabric_reset_sync.stage2')"),
    "status_write":   ("equal", "R('u_ahb_regs.data_write') & ADDRESS(7)"),
    "hwdata_1":       ("equal", "P('hwdata[1]')"),
    "hwdata_4":       ("equal", "P('hwdata[4]')"),
    "q_data_read":    ("equal", "~R('u_ahb_regs.data_read')"),
    "q_address_5":    ("equal", "~R('u_ahb_regs.data_address[5]')"),
    "q_address_4":    ("equal", "~R('u_ahb_regs.data_address[4]')"),
    "q_address_3":    ("equal", "~R('u_ahb_regs.data_address[3]')"),
    "q_address_2":    ("equal", "~R('u_ahb_regs.data_address[2]')"),
    "q_address_1":    ("equal", "~R('u_ahb_regs.data_address[1]')"),
    "q_address_0":    ("equal", "~R('u_ahb_regs.data_address[0]')"),
    "address_is_6":   ("equal", "ADDRESS(6)"),
    "irq_next_old":   ("pin", "u_ahb_regs.irq", "D"),
    "scan_enable":    ("equal", "P('scan_en')"),
    "high":           ("tie", 1),
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# name: (group, register of the patched RTL, clock, D signal, QN signal)
FLOPS = [
    ("batch_last",  "b02", "u_ctrl.batch_last_of_job",       "clk",  "batch_last_next",  "q_batch_last"),
    ("output_last", "b03", "u_ctrl.output_last_of_job",      "clk",  "output_last_next", "q_output_last"),
    ("held_mark",   "b04", "u_report_cdc.held[100]",         "clk",  "held_mark_next",   "q_held_mark"),
    ("fabric_mark", "b05", "u_report_cdc.dst_data[100]",     "fclk", "fabric_mark_next", "q_fabric_mark"),
    ("job_done",    "b00", "u_ahb_regs.job_done",            "fclk", "job_done_next",    "q_job_done"),
    ("job_enable",  "b01", "u_ahb_regs.job_done_enable",     "fclk", "job_enable_next",  "q_job_enable"),
]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# (group, type, output signal, {pin: signal}, function)
GATES = [
    # load-side job-end mark, taken on the batch's last beat
    ("b02", "NOR2",  "loaded_last",      {"A": "q_port_valid", "B": "q_expect_last"}, "loaded_last"),
    ("b02", "INV",   "loaded_last_n",    {"A": "loaded_last"}, "loaded_last inverted"),
    ("b02", "OA21",  "job_end_n",        {"A1": "q_job_active", "A2": "job_active_next", "B": "high"},
     "job-end term inverted (job_active falls)"),
    ("b02", "AO22",  "batch_last_hold_n", {"A1": "loaded_last", "A2": "job_end_n", "B1": "loaded_last_n", "B2": "q_batch_last"},
     "batch_last_of_job load multiplexer, inverted"),
    ("b02", "NOR2",  "batch_last_next",  {"A": "batch_last_hold_n", "B": "core_reset"}, "batch_last_of_job next state"),

    # output-side mark, taken while beat 0 waits
    ("b03", "INV",   "out_first",        {"A": "q_out_first"}, "out_first"),
    ("b03", "AO22",  "output_last_hold_n", {"A1": "out_first", "A2": "q_batch_last", "B1": "q_out_first", "B2": "q_output_last"},
     "output_last_of_job load multiplexer, inverted"),
    ("b03", "NOR2",  "output_last_next", {"A": "output_last_hold_n", "B": "core_reset"}, "output_last_of_job next state"),

    # report word bit 100 across the handshake
    ("b04", "AOI22", "held_mark_next",   {"A1": "report_load", "A2": "q_output_last", "B1": "report_load_n", "B2": "q_held_mark"},
     "held word bit 100 next state"),
    ("b05", "AOI22", "fabric_mark_next", {"A1": "capture", "A2": "q_held_mark", "B1": "capture_n", "B2": "q_fabric_mark"},
     "destination word bit 100 next state"),

    # JOB_DONE_ENABLE
    ("b01", "INV",   "job_enable",       {"A": "q_job_enable"}, "JOB_DONE_ENABLE"),
    ("b01", "AO22",  "job_enable_next",  {"A1": "enable_write", "A2": "hwdata_4", "B1": "enable_keep", "B2": "job_enable"},
     "JOB_DONE_ENABLE next state"),

    # JOB_DONE: set wins over a clear
    ("b00", "AO21",  "job_done_kept_n",  {"A1": "status_write", "A2": "hwdata_1", "B": "q_job_done"},
     "JOB_DONE not held (cleared or low)"),
    ("b00", "OA21",  "job_done_set_n",   {"A1": "q_fabric_mark", "A2": "update_n", "B": "high"}, "JOB_DONE set, inverted"),
    ("b00", "OAI22", "job_done_next",    {"A1": "fabric_reset", "A2": "job_done_kept_n", "B1": "fabric_reset", "B2": "job_done_set_n"},
     "JOB_DONE next state"),

    # irq
    ("b00", "NOR2",  "job_done_raised",  {"A": "q_job_done", "B": "q_job_enable"}, "JOB_DONE and its enable"),
    ("b00", "AO22",  "irq_next",         {"A1": "job_done_raised", "A2": "fabric_run", "B1": "irq_next_old", "B2": "high"},
     "irq next state with the fifth source"),

    # read terms into hrdata[1] and hrdata[4]
    ("b01", "NAND3", "address_high_n",   {"A": "q_address_5", "B": "q_address_4", "C": "q_address_3"}, "address bits 5 to 3 not 0"),
    ("b01", "NOR3",  "address_low",      {"A": "q_address_2", "B": "q_address_1", "C": "q_address_0"}, "address bits 2 to 0 are 7"),
    ("b01", "NOR2",  "high_read",        {"A": "address_high_n", "B": "q_data_read"}, "read with address bits 5 to 3 at 0"),
    ("b00", "INV",   "job_done",         {"A": "q_job_done"}, "JOB_DONE"),
    ("b00", "NAND3", "status_bit_n",     {"A": "high_read", "B": "address_low", "C": "job_done"},
     "INT_STATUS bit 1 read term, inverted"),
    ("b00", "INV",   "read_data_1_old_n", {"A": "read_data_1_old"}, "hrdata[1] of release 1.3, inverted"),
    ("b00", "NAND2", "read_data_1",      {"A": "read_data_1_old_n", "B": "status_bit_n"}, "hrdata[1] with the INT_STATUS term"),
    ("b01", "NOR2",  "enable_read",      {"A": "q_data_read", "B": "q_job_enable"}, "read with JOB_DONE_ENABLE set"),
    ("b01", "NAND2", "enable_bit_n",     {"A": "address_is_6", "B": "enable_read"}, "INT_ENABLE bit 4 read term, inverted"),
    ("b01", "INV",   "read_data_4_old_n", {"A": "read_data_4_old"}, "hrdata[4] of release 1.3, inverted"),
    ("b01", "NAND2", "read_data_4",      {"A": "read_data_4_old_n", "B": "enable_bit_n"}, "hrdata[4] with the INT_ENABLE term"),
]

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# Pins of release 1.3's cells that move to a new signal. ('register', name,
# pin) or ('port_driver', port, input pin). The signal that the pin leaves
# keeps its name and becomes a tap of that name.
CUTS = [
    ("irq_next", ("register", "u_ahb_regs.irq", "D"), "irq_next_old"),
    ("read_data_1", ("port_driver", "hrdata[1]", "A"), "read_data_1_old"),
    ("read_data_4", ("port_driver", "hrdata[4]", "A"), "read_data_4_old"),
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The fclk flops go at the end of chain 32, ahead of its scan_en gate; the
# clk flops go into the clk chain hop nearest the band, in this order.
SCAN_FCLK_CHAIN = ("scan_out_gate_32", ["fabric_mark", "job_done", "job_enable"])
SCAN_CLK_HOP = ["batch_last", "output_last", "held_mark"]
