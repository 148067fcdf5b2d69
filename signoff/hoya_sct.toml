# ============================================================================
# hoya_sct.toml: sign-off configuration of the macro top
# ============================================================================
include  = ["signoff/hoya_sct.limits.toml", "signoff/hoya_sct.power.toml"]
design   = "designs/hoya_sct.json"
patience = 4

[files]
synth = "build/hoya_sct/1_synth.v"
odb   = "build/hoya_sct/6_final.odb"
gds   = "build/hoya_sct/6_final.gds"

# ------------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/hoya_sct.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoya_sct.shift.sdc"]

# ------------------------------------------------------------------ macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "sct_tile"
lef  = "build/views/sct_tile.lef"
gds  = "build/sct_tile/6_final.gds"
lib  = { slow = "build/views/sct_tile_SS.lib", typical = "build/views/sct_tile_TT.lib", fast = "build/views/sct_tile_FF.lib" }

# -------------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the top's own chains are inserted after synthesis"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "sct_check_enable"
text   = ["end else if (reset_cycles != 3'd4) begin"]
reason = "the count clears only where a reset ends before its fourth edge, and the specification's reset lasts at least 16 edges"

# ------------------------------------------------------------------ faults
# The four-state reset simulation must fail on a control register left
# without its reset.
[[fault]]
name    = "ingest_busy_without_reset"
patch   = "tests/cases/reset_four_state_no_reset.patch"
command = "make --no-print-directory reset-sim"
says    = "FAIL  vox_ready"

# The Vt mix check must fail once the tile's logic is swapped to SLVT.
[[fault]]
name    = "tile_logic_swapped_to_slvt"
build   = "openroad -no_init -exit tests/cases/vt_swap_slvt.tcl"
command = "make --no-print-directory vt-mix"
says    = "VT MIX FAIL"
needs   = ["build/sct_tile/6_final.odb", "build/hoya_sct/6_final.odb"]
