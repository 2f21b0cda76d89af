#!/usr/bin/env python3
"""Writes mutants of the slice as patched copies of rtl/ for the mutant proofs.

    python3 formal/mutants/mutate.py OUTDIR            every mutant below
    python3 formal/mutants/mutate.py OUTDIR NAME ...   some of them

Each mutant goes to OUTDIR/NAME/ as a copy of the slice's RTL files with the one
change applied. Every replaced text must occur exactly once in the current
rtl/, so a change to the RTL stops the script instead of moving the mutant.
The copy's modules are renamed with a gate_ prefix, so that the proof harness
can elaborate it next to the unmodified RTL.
"""

import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SLICE_FILES = [
    "clock_gate.sv", "sram_sp_512x64.sv", "sample_capture.sv", "write_delay.sv",
    "latency_buffer.sv", "window_store.sv", "slice_regs.sv", "deconv_lane.sv",
    "peak_detect.sv", "cluster_finder.sv", "cluster_fifo.sv", "dbt_slice.sv",
]

PEDESTAL_LOAD = "end else if (run_active && run_count != LAST_COUNT && run_offset == 2'd2) begin"


def pedestal_stuck(lane):
    """'run_count != LAST_COUNT' of the pedestal load stuck at 1 in one lane."""
    term = f"(run_count != LAST_COUNT || LANE == {lane})"
    return [("deconv_lane.sv", PEDESTAL_LOAD,
             f"end else if (run_active && {term} && run_offset == 2'd2) begin")]


def active_without_reset(lane):
    """run_active of one lane on a flop of its own whose reset pin is tied off.

    The other lanes keep the slice reset, so for them the split block is the
    original one.
    """
    own_block = f"""    logic run_active_rst_n;

    assign run_active_rst_n = rst_n || LANE == {lane};

    always_ff @(posedge clk or negedge run_active_rst_n) begin
        if (!run_active_rst_n) begin
            run_active <= 1'b0;
        end else if (start) begin
            run_active <= 1'b1;
        end else if (run_active && run_count == LAST_COUNT) begin
            run_active <= 1'b0;
        end
    end

    // Pedestal and threshold of the current strip
"""
    return [
        ("deconv_lane.sv",
         "            run_active <= 1'b0;\n            run_select <= '0;\n",
         "            run_select <= '0;\n"),
        ("deconv_lane.sv",
         "            run_active <= 1'b1;\n            run_select <= (STRIPS*WINDOWS)'(start_select);\n",
         "            run_select <= (STRIPS*WINDOWS)'(start_select);\n"),
        ("deconv_lane.sv",
         "            if (run_count == LAST_COUNT) begin\n                run_active <= 1'b0;\n"
         "            end else if (run_offset == 2'd2) begin\n",
         "            if (run_count == LAST_COUNT) begin\n"
         "            end else if (run_offset == 2'd2) begin\n"),
        ("deconv_lane.sv", "    // Pedestal and threshold of the current strip\n", own_block),
    ]


def start_pedestal(lane):
    """The pedestal and threshold that one lane loads at a start come from its second strip."""
    return [("deconv_lane.sv",
             "            run_pedestal <= strip_pedestal[0];\n            run_threshold <= strip_threshold[0];\n",
             f"            run_pedestal <= strip_pedestal[LANE == {lane} ? 1 : 0];\n"
             f"            run_threshold <= strip_threshold[LANE == {lane} ? 1 : 0];\n")]


def last_on_first(lane):
    """One lane marks its first item as the last as well."""
    return [("deconv_lane.sv",
             "            a_last <= run_active && run_count == LAST_COUNT;\n",
             f"            a_last <= run_active && (run_count == LAST_COUNT || LANE == {lane} && run_count == 5'd0);\n")]


def falling_row(window, row):
    """One row of the window store loads at the falling edge: its gating cell's clock is inverted.

    The clock_gate instance passes its clock straight to the cell's CLK pin, so inverting it
    at the instance of that one row is the tool's mutant.
    """
    return [("window_store.sv",
             "                .clk         (clk),\n",
             f"                .clk         (w == {window} && r == {row} ? ~clk : clk),\n")]


DELAY_BLOCK = """    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            newer <= '0;
            oldest <= '0;
        end else begin
            newer <= sample;
            oldest <= newer;
        end
    end
"""


def delay_row_without_reset(row):
    """One row of the write delay line on a flop of its own with no reset, as the tool's lost reset."""
    kept = "oldest" if row == "newer" else "newer"
    source = {"newer": "sample", "oldest": "newer"}
    return [("write_delay.sv", DELAY_BLOCK,
             f"""    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            {kept} <= '0;
        end else begin
            {kept} <= {source[kept]};
        end
    end

    always_ff @(posedge shift_clk) begin
        {row} <= {source[row]};
    end
""")]


SAMPLE_BLOCK = """    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= fe_sample;
        end
    end
"""


def sample_without_reset():
    """The sample register on a flop with no reset, as the tool's lost reset."""
    return [("sample_capture.sv", SAMPLE_BLOCK,
             """    always_ff @(posedge capture_clk) begin
        sample <= fe_sample;
    end
""")]


MUTANTS = {
    # survivors of the slice's mutants check
    "lane1_pedestal": pedestal_stuck(1),
    "lane2_pedestal": pedestal_stuck(2),
    "lane3_active": active_without_reset(3),
    "window1_row1_falling": falling_row(1, 1),
    "oldest_without_reset": delay_row_without_reset("oldest"),
    # the split run_active block with every lane still reset, which must prove
    "active_split": active_without_reset(4),
    # mutants that change outputs, whose proofs must fail
    "lane1_start_pedestal": start_pedestal(1),
    "lane3_start_pedestal": start_pedestal(3),
    "lane0_last_early": last_on_first(0),
    "newer_without_reset": delay_row_without_reset("newer"),
    # a survivor of the top's check, bounded like oldest_without_reset
    "sample_without_reset": sample_without_reset(),
}


def write_mutant(name, outdir):
    target = os.path.join(outdir, name)
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    texts = {}
    for filename in SLICE_FILES:
        with open(os.path.join(ROOT, "rtl", filename)) as handle:
            texts[filename] = handle.read()
    for filename, old, new in MUTANTS[name]:
        count = texts[filename].count(old)
        if count != 1:
            raise SystemExit(f"{name}: the text to replace occurs {count} times in rtl/{filename}:\n{old}")
        texts[filename] = texts[filename].replace(old, new)
    modules = re.compile(r"\b(" + "|".join(filename[:-3] for filename in SLICE_FILES) + r")\b")
    for filename, text in texts.items():
        with open(os.path.join(target, filename), "w") as handle:
            handle.write(modules.sub(r"gate_\1", text))


def main(argv):
    if not argv:
        raise SystemExit(__doc__)
    outdir = argv[0]
    names = argv[1:] or list(MUTANTS)
    for name in names:
        if name not in MUTANTS:
            raise SystemExit(f"unknown mutant {name}; known: {', '.join(MUTANTS)}")
        write_mutant(name, outdir)
        print(f"{name}: {os.path.join(outdir, name)}")


if __name__ == "__main__":
    main(sys.argv[1:])
