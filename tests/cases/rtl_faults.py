#!/usr/bin/env python3
# bad designs for the bench's own bad cases: a copy of one rtl file with one fault, which a named check of the
# bench must catch
import sys
from pathlib import Path

FAULTS = {
    # re-encoder ends every level at its count, also in a frame without iterations
    "end_by_count": ("level_datapath.sv",
                     "    .end_by_count   (end_by_count),",
                     "    .end_by_count   (1'b1),"),

    # the core sees a clk_fe reset through three stages instead of two
    "fe_flag_late": ("cell_fifo.sv",
                     "    .STAGES      (2),\n    .RESET_VALUE (1'b0)\n  ) u_fe_flag (",
                     "    .STAGES      (3),\n    .RESET_VALUE (1'b0)\n  ) u_fe_flag ("),

    # every accepted packet clears status_error, with or without its clear bit
    "clear_always": ("frame_ctrl.sv",
                     "assign error_clear = accept_packet & packet_clear;",
                     "assign error_clear = accept_packet;"),

    # the parser comes out of rst_core_n waiting for a packet, so that a cell before the first beat with index 0 is
    # a framing error
    "reset_wait": ("frame_ctrl.sv",
                   "      parse_state <= DISCARD;",
                   "      parse_state <= WAIT;"),

    # a beat with index 0 inside a packet drops the packet but starts no new one, so that its own packet and frame
    # are discarded
    "packet_restart_lost": ("frame_ctrl.sv",
                            "            end else begin\n"
                            "              framing_error = 1'b1;\n"
                            "              start_packet = beat_index == 3'd0;\n",
                            "            end else begin\n"
                            "              framing_error = 1'b1;\n"
                            "              ;\n"),

    # every store restart raises status_error, a change of N or depth included
    "restart_error": ("frame_ctrl.sv",
                      "assign error_set = framing_error | fe_reset_seen | decision_error;",
                      "assign error_set = restart | decision_error;"),

    # the clk_fe side's flag of the core reset by rst_fe_n alone, so that it falls two clk_fe edges after rst_core_n
    "core_flag_fe_only": ("cell_fifo.sv",
                          "    .rst_n (core_flag_rst_n),",
                          "    .rst_n (rst_fe_n),"),

    # s_cell_tready ignores a full FIFO
    "full_ignored": ("cell_fifo.sv",
                     "assign s_cell_tready = ~fe_flush & ~full & ~marker_pending;",
                     "assign s_cell_tready = ~fe_flush & ~marker_pending;"),

    # the write side sees the read pointer through twelve stages
    "read_sync_slow": ("cell_fifo.sv",
                       "      .STAGES      (3),\n      .RESET_VALUE (1'b0)\n    ) u_read_sync (",
                       "      .STAGES      (12),\n      .RESET_VALUE (1'b0)\n    ) u_read_sync ("),

    # a decision write waits while its bank reads any word, not only its own
    "decision_wait": ("pos_xbar.sv",
                      "assign leaving = paired && !(read_enable[bank] && same_word);",
                      "assign leaving = paired && !(read_enable[bank] && (same_word || !(bank_pass_busy[bank] || "
                      "bank_copy_busy[bank])));"),
}

name, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if name not in FAULTS:
    sys.exit(f"rtl_faults: no fault {name}; the faults are {', '.join(FAULTS)}")
file_name, line, replacement = FAULTS[name]
if source.name != file_name:
    sys.exit(f"rtl_faults: {name} changes {file_name}, not {source.name}")
text = source.read_text()
if text.count(line) != 1:
    sys.exit(f"rtl_faults: {source} has no single '{line}'")
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text(text.replace(line, replacement))
print(f"{copy}: {name}")
