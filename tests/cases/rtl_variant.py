#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import sys

# Each variant is a list of (file, original text, replacement). The original must occur
# exactly once, so an RTL edit that moves it stops the generator instead of making a
# copy that differs from what the variant names.
VARIANTS = {
    # The six mutants of the default draw that the top-level bench does not catch, each
    # written back into the source. Where the draw hit one instance of a shared module,
    # the edit is guarded by that instance's parameters or loop indices. The correction
    # product and the correlator's write enable are edited in both of their instances,
    # which makes no difference to the unit benches, since each holds one.
    "code_leading_one": [
        ("sinr_leading_one.sv",
         "          index[node] = index[2 * node + 1] | POSITION_WIDTH'(1 << level);\n",
         "          index[node] = (index[2 * node + 1] | POSITION_WIDTH'(1 << level)) ^\n"
         "                        ((WIDTH == 34 && level == POSITION_WIDTH - 1) ? POSITION_WIDTH'(4) : '0);\n"),
    ],
    "reciprocal_check_product": [
        ("sinr_compress.sv",
         "            reduced[2 * g + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2]) |\n",
         "            reduced[2 * g + 1] = ((((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])) ^\n"
         "                                   ((ROWS == 11 && WIDTH == 16 && step == 0 && g == 2) ? WIDTH'(2) : WIDTH'(0))) |\n"),
    ],
    "hbuffer_write_stuck": [
        ("sinr_hbuffer.sv",
         "          .enable (write && (write_parity == 1'(copy)) && (write_ue == 2'(ue)) &&\n",
         "          .enable ((write || (copy == 1 && port == 14 && ue == 0)) && (write_parity == 1'(copy)) &&\n"
         "                   (write_ue == 2'(ue)) &&\n"),
    ],
    "correlator_write_reset": [
        ("sinr_correlator.sv",
         "      gram_we <= 1'b0;\n",
         "      gram_we <= 1'b1;\n"),
    ],
    "bridge_guard": [
        ("sinr_reg_bridge.sv",
         "      acknowledge_cleared <= request & (acknowledge_cleared | ~acknowledge_synced);\n",
         "      acknowledge_cleared <= ~(request & (acknowledge_cleared | ~acknowledge_synced));\n"),
    ],
    "bridge_sync_reset": [
        ("sinr_sync.sv",
         "module sinr_sync (\n",
         "module sinr_sync #(\n  parameter bit FIRST_RESET = 1'b0\n) (\n"),
        ("sinr_sync.sv",
         "      first_stage <= 1'b0;\n",
         "      first_stage <= FIRST_RESET;\n"),
        ("sinr_reg_bridge.sv",
         "  sinr_sync u_acknowledge_sync (\n",
         "  sinr_sync #(\n    .FIRST_RESET(1'b1)\n  ) u_acknowledge_sync (\n"),
    ],

    # A mutant that the top-level bench now catches, kept to show that its run fails on it.
    # Bit 1 of the seed base changes the reciprocal of pivots 4201 and 8402 alone.
    "reciprocal_seed_base": [
        ("sinr_reciprocal.sv",
         "    seed_base <= SEED_BASE[mantissa_next[12:7]];\n",
         "    seed_base <= SEED_BASE[mantissa_next[12:7]] ^ 24'd2;\n"),
    ],

    # Designs that break a condition which the bound checkers hold, each without a
    # port-visible change where that is possible.
    "numerator_large": [
        ("sinr_inverse.sv",
         "    assign schur_shift[i] = {exponent[i], 1'b0} + 5'd12;\n",
         "    assign schur_shift[i] = {exponent[i], 1'b0} + 5'd16;\n"),
    ],
    "pivot_large": [
        ("sinr_scale.sv",
         "    assign exponent_next[i] = real_slot[i] ? leading_pair[i] - 4'd6 : 4'd0;\n",
         "    assign exponent_next[i] = real_slot[i] ? leading_pair[i] - 4'd7 : 4'd0;\n"),
    ],
    "hbuffer_rest_port": [
        ("sinr_sequencer.sv",
         "  assign hbuffer_port = predictor_step[5].port;\n",
         "  assign hbuffer_port = predictor_step[5].valid ? predictor_step[5].port : 4'd14;\n"),
    ],
    # The start rule before the shared inverse, which takes any spacing of 288 or more.
    "sequencer_any_start": [
        ("sinr_sequencer.sv",
         "                 (frame_count == 9'(FRAME - 1) || frame_count == 9'(LATE_START - 1));\n",
         "                 (frame_count >= 9'(FRAME - 1));\n"),
    ],
    "gram_entry_missed": [
        ("sinr_sequencer.sv",
         "      6'd34: order_step = {3'd6, 3'd7, 6'd34};\n",
         "      6'd34: order_step = {3'd6, 3'd7, 6'd33};\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="copy of the RTL with one named variant applied")
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for path in glob.glob(os.path.join(arguments.output, "*.sv")):
        os.remove(path)
    for path in glob.glob(os.path.join(arguments.rtl, "*.sv")):
        shutil.copy(path, arguments.output)

    for module, original, replacement in VARIANTS[arguments.variant]:
        target = os.path.join(arguments.output, module)
        with open(target) as handle:
            text = handle.read()
        count = text.count(original)
        if count != 1:
            sys.exit(f"{module} holds '{original.strip()}' {count} times, expected once")
        with open(target, "w") as handle:
            handle.write(text.replace(original, replacement))
        print(f"{arguments.variant}: {module}: '{original.strip()}'")


if __name__ == "__main__":
    main()
