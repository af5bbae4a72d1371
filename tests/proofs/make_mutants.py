#!/usr/bin/env python3
# =============================================================================
# make_mutants.py : Mutated copies of RTL modules for the proofs
# =============================================================================
import pathlib
import sys

RTL = pathlib.Path(__file__).resolve().parent.parent.parent / "rtl"


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"make_mutants.py: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def rename(text, module, name):
    return edit(text, f"module {module} ", f"module {name} ")


def sync_never_reset():
    """Mutant 6: the synchronizer's output register has no reset."""
    text = (RTL / "srch_sync.sv").read_text()
    text = rename(text, "srch_sync", "srch_sync_mutant")
    text = edit(text, "      q    <= RESET_VALUE;\n", "")
    text = edit(text, "      q    <= meta;\n", "")
    text = edit(text, "endmodule", "  always_ff @(posedge clk) begin\n    q <= meta;\n  end\n\nendmodule")
    config = (RTL / "srch_config.sv").read_text()
    config = rename(config, "srch_config", "srch_config_mutant")
    config = edit(config, "srch_sync u_cfg_running", "srch_sync_mutant u_cfg_running")
    return {"srch_sync_mutant.sv": text, "srch_config_mutant.sv": config}


def shadow_no_inserted_zero():
    """Mutant 9: the generator never inserts its zero ('!origin' stuck at 0)."""
    text = (RTL / "srch_pn_generator.sv").read_text()
    text = rename(text, "srch_pn_generator", "srch_pn_generator_mutant")
    text = edit(text, "(state_i == STATE_ORIGIN) && !origin;", "(state_i == STATE_ORIGIN) && 1'b0;")
    return {"srch_pn_generator_mutant.sv": text}


def result_north_first():
    """Mutant 16: '!prefer_south' stuck at 1, so the north half always goes first."""
    text = (RTL / "srch_result_port.sv").read_text()
    text = rename(text, "srch_result_port", "srch_result_port_mutant")
    text = edit(text, "(!south_ready || !prefer_south)", "(!south_ready || 1'b1)")
    return {"srch_result_port_mutant.sv": text}


def input_clash_blind():
    """Mutant 20: '~write_clash' stuck at 1 in the segment's valid flag."""
    text = (RTL / "srch_input.sv").read_text()
    text = rename(text, "srch_input", "srch_input_mutant")
    text = edit(text, "seg_valid <= writes_on & ~hold_writes & ~write_clash;",
                "seg_valid <= writes_on & ~hold_writes & 1'b1;")
    return {"srch_input_mutant.sv": text}


def tracker_checked():
    """The tracker with the claim under mutant 19 written into it."""
    text = (RTL / "srch_tracker.sv").read_text()
    text = rename(text, "srch_tracker", "srch_tracker_checked")
    claim = ("  // PN data is held or asked for only for a finger that is not running,\n"
             "  // and a finger found running at its service sees none in the rest of\n"
             "  // its slot, so a load from it never reaches a running finger's state\n"
             "  logic proof_served = 1'b0;\n\n"
             "  always_ff @(posedge clk) begin\n"
             "    if (slot_cycle == 4'd1) proof_served <= running[slot_finger];\n"
             "    else if (slot_cycle == 4'd11) proof_served <= 1'b0;\n"
             "  end\n\n"
             "  always_comb begin\n"
             "    if (rst_n) begin\n"
             "      assert (!((pn_have | pn_busy) && state[pn_owner] == RUN));\n"
             "      if (proof_served && slot_cycle >= 4'd2) assert (!pn_mine);\n"
             "    end\n"
             "  end\n\n"
             "endmodule")
    text = edit(text, "endmodule", claim)
    return {"srch_tracker_checked.sv": text}


def tracker_stubs():
    """Empty modules for the parts that the tracker proof cuts out."""
    text = ""
    for module in ("srch_clock_gate", "srch_sample_store", "srch_finger_datapath", "srch_finger_ring",
                   "srch_squarer", "srch_hadamard", "srch_track_queue"):
        source = (RTL / f"{module}.sv").read_text()
        start = source.index(f"module {module} ")
        end = source.index(");", start) + 2
        text += "(* blackbox *)\n" + source[start:end] + "\nendmodule\n\n"
    return {"tracker_stubs.sv": text}


MUTANTS = {
    "sync_never_reset": sync_never_reset,
    "shadow_no_inserted_zero": shadow_no_inserted_zero,
    "result_north_first": result_north_first,
    "input_clash_blind": input_clash_blind,
    "tracker_checked": tracker_checked,
    "tracker_stubs": tracker_stubs,
}


def main():
    name, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in MUTANTS[name]().items():
        (folder / file_name).write_text(text)


if __name__ == "__main__":
    main()
