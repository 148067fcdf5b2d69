# ============================================================================
# sct_tile.toml: sign-off configuration of the tile
# ============================================================================
include = "signoff/sct_tile.limits.toml"
design  = "designs/sct_tile.json"

[files]
synth = "build/sct_tile/1_synth.v"
odb   = "build/sct_tile/6_final.odb"
gds   = "build/sct_tile/6_final.gds"

# ------------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sct_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sct_tile.shift.sdc"]

# ------------------------------------------------------------ port budgets
# Each side of a tile boundary owns about half of the register-to-register
# path; the specification derives the split.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ------------------------------------------------------------------ macros
# The tile is tested where it stands, in the top's testbench, whose RTL
# holds the SRAMs.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# -------------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "sct_check_enable"
text   = ["end else if (reset_cycles != 3'd4) begin"]
reason = "the count clears only where a reset ends before its fourth edge, and the specification's reset lasts at least 16 edges"

# ------------------------------------------------------------------ faults
# The floorplan and scan target check must fail on a pin moved off its side.
[[fault]]
name    = "input_pin_moved_east"
build   = "openroad -no_init -exit tests/cases/move_tile_pin.tcl"
command = "make --no-print-directory LEVEL=sct_tile check-floorplan"
says    = "FAIL  pins on the west edge"
needs   = ["build/sct_tile/3_5_clone.odb", "build/sct_tile/2_2_floorplan.odb"]

# The scan shift simulation must fail on two crossed chains.
[[fault]]
name    = "scan_chains_crossed"
build   = "python3 tests/cases/scan_shift_swap.py"
command = "make --no-print-directory LEVEL=sct_tile scan-sim"
says    = "shows data of scan_in[5]"
needs   = ["build/sct_tile/6_final.v"]

# The stage-balance check must fail on a multiply stage at its weakest drives.
[[fault]]
name    = "multiply_stage_weakest_drive"
build   = "openroad -no_init -exit tests/cases/stage_slow_stage.tcl"
command = "make --no-print-directory stage-balance"
says    = "STAGE BALANCE FAIL"
needs   = ["build/sct_tile/6_final.odb", "build/sct_tile/6_final.spef"]

# The balance stage's closing check must fail on an undo that takes back
# every round when the second round costs hold.
[[fault]]
name    = "balance_undo_all_rounds"
patch   = "tests/cases/balance_undo_all.patch"
command = "make --no-print-directory stage-balance-fault"
says    = "closing check failed"
needs   = ["build/sct_tile/5_2_route.odb", "build/sct_tile/5_2_route.spef"]
