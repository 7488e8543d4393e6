#!/usr/bin/env python3
# Two-pass testbench generator

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

DFE_CHECK_STATE = """\
  int     full_slots;

  // Slot breaks
  longint last_cycle [8];
  longint exhausted [8];
  int     slot_count [8];
  int     slot_number [8];
"""

DFE_CHECK_INIT = """\
      dry_episodes[c] = 0;
      last_cycle[c] = 0;
      exhausted[c] = -1;
      slot_count[c] = 0;
      slot_number[c] = 0;
"""

DFE_CHECK_TASK = """\
  // Samples that a slot sends
  function automatic int slot_samples(input int slot, input bit last);
    if (last) begin
      return 64 + DEFERRED;
    end
    return slot == 0 ? SLOT - DEFERRED : SLOT;
  endfunction

  // Count the samples of each slot from the breaks between slots
  // A slot leaves in consecutive cycles unless the channel runs out of credit. Between two slots of a channel the
  // previous run's last DEFERRED samples are held, and a held sample takes a cycle without being sent, so more
  // than DEFERRED cycles pass from one slot's last sample to the next slot's first.
  task automatic check_slot(input int channel, input int n, input logic eof);
    longint gap;
    gap = cycle - last_cycle[channel];
    if (n == 0) begin
      slot_count[channel] = 0;
      slot_number[channel] = 0;
    end else if ((n + DEFERRED) % SLOT == 0) begin
      if (gap <= DEFERRED) begin
        fail($sformatf("channel %0d slot %0d sent more than %0d samples: sample %0d followed %0d cycles later",
                       channel, slot_number[channel], slot_count[channel], n, gap));
      end
      slot_count[channel] = 0;
      slot_number[channel]++;
    end else if (gap > 1 && (exhausted[channel] < last_cycle[channel] ||
                             cycle - exhausted[channel] > RESUME_CYCLES)) begin
      fail($sformatf("channel %0d slot %0d broke off after %0d samples for %0d cycles with credit left, not after %0d",
                     channel, slot_number[channel], slot_count[channel], gap - 1,
                     slot_samples(slot_number[channel], 1'b0)));
    end
    slot_count[channel]++;
    last_cycle[channel] = cycle;
    if (eof === 1'b1 && slot_count[channel] != slot_samples(slot_number[channel], 1'b1)) begin
      fail($sformatf("channel %0d END slot sent %0d samples, not %0d", channel, slot_count[channel],
                     slot_samples(slot_number[channel], 1'b1)));
    end
  endtask

  // Check a sample against the channel's expected frame
"""

DFE_EXHAUSTED = """\
          end
        end
      end

      // Note every cycle in which a channel may have no credit left in the design
      for (int c = 0; c < 8; c++) begin
        if (depth[c] - occupancy[c] <= CREDIT_LAG) begin
          exhausted[c] = cycle;
        end
      end
    end
  end

endmodule
"""

EDGES_RUN = """\
  // Frames whose samples clip at slot edges, every channel at once
  // Records of one configuration go out together, and the ring is written only while no frame is sent.
  task automatic run_edges();
    bring_up(record_config(1));
    for (int record = 1; record < record_word_count(0); record++) begin
      if (record_sample_count(record) == 0) begin
        fail($sformatf("record %0d of the edges case has no samples", record));
      end
      if (record_config(record) !== held_config) begin
        wait_all(1_000_000, 0, "edges");
        ring_write(record_config(record));
        note($sformatf("CLIP_LEVEL %0d %0d", held_config[35:24], held_config[47:36]));
      end
      send_frame((record - 1) % 8, record);
    end
    note($sformatf("%0d frames started", record_word_count(0) - 1));
    wait_all(1_000_000, 50_000, "edges");
    check_status(8'h00, 8'h00);
    pass();
  endtask

  `include "status_resets.svh"
"""

# Each edit is (text of the locked file, its replacement); the text must occur exactly once
BENCHES = [
    ("tb/dfe_model.sv", "tb/dfe_model_2pass.sv", [
        ("// DFE model and output checker\n",
         "// Two-pass DFE model and output checker\n"),
        ("module dfe_model #(", "module dfe_model_2pass #("),
        ("  localparam int DEFERRED = 7;\n",
         "  localparam int DEFERRED = 14;\n"
         "\n"
         "  // Credit pulses that the design may not count yet, and cycles from a credit to the stalled sample\n"
         "  localparam int CREDIT_LAG = 4;\n"
         "  localparam int RESUME_CYCLES = 8;\n"),
        ("  int     full_slots;\n", DFE_CHECK_STATE),
        ("      dry_episodes[c] = 0;\n", DFE_CHECK_INIT),
        ("  // Check a sample against the channel's expected frame\n", DFE_CHECK_TASK),
        ("    frame = expected[channel][0];\n    n = index[channel];\n",
         "    frame = expected[channel][0];\n    n = index[channel];\n    check_slot(channel, n, eof);\n"),
        ("    // A frame's first slot sends 633 and every later slot but END sends 640, starting with the slot "
         "before's last\n    // seven. A span counts as 640 cycles plus the idle cycles inside it, and END's 71 "
         "samples are not measured.\n",
         "    // A frame's first slot sends 626 and every later slot but END sends 640, starting with the slot "
         "before's last\n    // fourteen. A span counts as 640 cycles plus the idle cycles inside it, and END's 78 "
         "samples are not measured.\n"),
        ("          end\n        end\n      end\n    end\n  end\n\nendmodule\n", DFE_EXHAUSTED),
    ]),
    ("tb/nizwa_tx_tb.sv", "tb/nizwa_tx_2pass_tb.sv", [
        ("// Nizwa-TX top-level testbench\n",
         "// Nizwa-TX two-pass top-level testbench\n"),
        ("  localparam int DEFERRED = 7;\n", "  localparam int DEFERRED = 14;\n"),
        ("  nizwa_tx dut (", "  nizwa_tx_2pass dut ("),
        ("  dfe_model u_dfe (", "  dfe_model_2pass u_dfe ("),
        ("    // The END slot needs only 64 places, so it follows without a dry spell\n",
         "    // The END slot needs only 78 places, so it follows without a dry spell\n"),
        ("  // A slot sends the previous slot's last seven samples and the first 633 of its own.\n",
         "  // A slot sends the previous slot's last fourteen samples and the first 626 of its own.\n"),
        ("  `include \"status_resets.svh\"\n", EDGES_RUN),
        ("    if (test_name == \"workload\") begin\n",
         "    if (test_name == \"workload\" || test_name == \"edges\") begin\n"),
        ("      case_dir = \"tests/cases\";\n", "      case_dir = \"tests/cases/2pass\";\n"),
        ("      \"staggered\": run_staggered();\n",
         "      \"staggered\": run_staggered();\n      \"edges\": run_edges();\n"),
    ]),
]


def derive(folder, source, edits):
    with open(os.path.join(folder, source)) as handle:
        text = handle.read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"gen_2pass_bench: FAIL, {source}: {count} matches instead of one for "
                             f"{old.splitlines()[0]!r}")
        text = text.replace(old, new)

    # Name the generator under the title line
    title, rest = text.split("\n", 1)
    return f"{title}\n// Generated by tb/gen_2pass_bench.py from {source}; do not edit\n{rest}"


def main():
    parser = argparse.ArgumentParser(description="Write the two-pass testbench from the locked testbench.")
    parser.add_argument("--source", default=ROOT, help="folder that holds the locked tb/ files (default: the checkout)")
    parser.add_argument("--out", default=ROOT, help="folder that takes the tb/ files (default: the checkout)")
    options = parser.parse_args()
    for source, target, edits in BENCHES:
        text = derive(options.source, source, edits)
        path = os.path.join(options.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"gen_2pass_bench: {target} from {source}, {len(edits)} edits", flush=True)


if __name__ == "__main__":
    sys.exit(main())
