set top $::env(SIDE_TOP)
set side $::env(SIDE_NAME)
set reset_level $::env(SIDE_RESET)

# READ AND FLATTEN
yosys read_slang {*}$::env(SIDE_FILES) --top $top
yosys hierarchy -check -top $top
yosys proc
yosys flatten
yosys hierarchy -top $top
yosys memory_collect
yosys memory_map
yosys opt_clean

# GATES AS ENABLES
# Every register behind a clock gate moves to the free clock with the gate's enable, as sign-off's proofs
# take the gates. No latch may be left.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch

# REGISTER NAMES
# Only ports and register outputs keep their names, so that no wire that holding rst_n turns into a copy
# of a register is taken for a register of its own. The listed names are second names of a register.
yosys cd $top
yosys rename -hide w:* t:*dff* %co:+\[Q\] w:* %i %d
foreach name $::env(SIDE_HIDDEN) {
  yosys rename -hide w:$name
}
yosys cd ..
yosys write_json $::env(SIDE_OUT)/${side}_registers.json

# HELD INPUTS
# Holding rst_n turns the asynchronous resets into plain registers (released) or constants (asserted).
# Every register is kept, also one that no output reads while rst_n is held, since it is state all the same.
yosys setattr -set keep 1 t:*dff* %co:+\[Q\] w:* %i
yosys cd $top
yosys connect -set rst_n 1'$reset_level
yosys connect -set scan_en 1'0
yosys cd ..
yosys opt -fast -keepdc
yosys opt_clean

# REGISTERS CUT OPEN
yosys dffunmap
yosys opt_clean
yosys expose -evert-dff t:\$dff
yosys cd $top
yosys connect -set clk 1'0
yosys delete -port w:clk w:rst_n w:scan_en w:*.c
yosys cd ..
yosys opt_clean
yosys select -assert-none t:*ff* t:\$dlatch

# UNKNOWN VALUES
if {$::env(SIDE_UNKNOWN) eq "1"} {
  yosys xprop -split-ports -required
  yosys opt_clean
}

yosys rename $top side_$side
yosys write_rtlil $::env(SIDE_OUT)/$side.il
yosys write_json $::env(SIDE_OUT)/$side.json
