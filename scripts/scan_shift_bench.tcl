#!/usr/bin/env tclsh
# Scan shift testbench for a stitched netlist, written from the chain list that the stitch left
#
# usage: tclsh scripts/scan_shift_bench.tcl CHAINS.txt BENCH.sv
#
# With scan_en high, random bits are shifted into every chain for as many clocks as the longest chain holds. Then,
# at each of the next 16 clocks, every flop must hold the bit that its place in the list gives it, so a chain that
# is broken, shortened or in another order fails (two flops that trade places hold the same bits at all 16 clocks
# once in 65,536 times). Shifting goes on to twice the longest chain, and each scan_out must give back its input
# stream, delayed by the chain's length and inverted once for each flop, since every scan flop drives the next
# from QN.

if {[llength $argv] != 2} {
  puts stderr "usage: scan_shift_bench.tcl CHAINS.txt BENCH.sv"
  exit 2
}
lassign $argv chain_file bench_file

set file [open $chain_file]
set chains [dict create]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain clock position name
  if {[dict exists $chains $chain] && [llength [dict get $chains $chain]] != $position} {
    puts stderr "scan_shift_bench: chain $chain lists position $position out of order"
    exit 1
  }
  dict lappend chains $chain [string map {\\ {}} $name]
}
close $file

set count [dict size $chains]
for {set chain 0} {$chain < $count} {incr chain} {
  if {![dict exists $chains $chain]} {
    puts stderr "scan_shift_bench: chains 0 to [expr {$count - 1}] expected, chain $chain missing"
    exit 1
  }
}
set longest [tcl::mathfunc::max {*}[lmap members [dict values $chains] {llength $members}]]

set out [open $bench_file w]
puts $out "// Written by scripts/scan_shift_bench.tcl from $chain_file"
puts $out "module scan_shift_tb;"
puts $out "  localparam int CHAINS = $count;"
puts $out "  localparam int LONGEST = $longest;"
puts $out "  localparam int SNAPSHOTS = 16;"
puts $out "  localparam int CLOCKS = 2 * LONGEST + SNAPSHOTS;"
puts $out ""
puts $out "  logic clk = 1'b0;"
puts $out "  logic \[CHAINS-1:0\] scan_in;"
puts $out "  wire \[CHAINS-1:0\] scan_out;"
puts $out "  logic \[CHAINS-1:0\] stream \[CLOCKS\];"
puts $out "  int length \[CHAINS\];"
puts $out "  int errors = 0;"
puts $out "  int checked = 0;"
puts $out ""
puts $out "  jacksmelt_cfu dut ("
puts $out "    .clk(clk), .hclk(clk), .rst_n(1'b1), .hresetn(1'b1),"
puts $out "    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)"
puts $out "  );"
puts $out ""
puts $out "  // After k clocks a flop at place p holds the bit shifted in at clock k - 1 - p, inverted p times, and QN shows"
puts $out "  // its complement"
puts $out "  task automatic check_flop(int clocks, int chain, int place, logic qn, string name);"
puts $out "    logic expected;"
puts $out "    expected = ~(stream\[clocks - 1 - place\]\[chain\] ^ place\[0\]);"
puts $out "    checked++;"
puts $out "    if (qn !== expected) begin"
puts $out "      errors++;"
puts $out "      if (errors <= 20) \$display(\"SCAN FAIL chain %0d place %0d %s: QN %b, expected %b\", chain, place, name, qn, expected);"
puts $out "    end"
puts $out "  endtask"
puts $out ""
puts $out "  task automatic check_flops(int clocks);"
dict for {chain members} $chains {
  set place 0
  foreach name $members {
    puts $out "    check_flop(clocks, $chain, $place, dut.\\$name .QN, \"$name\");"
    incr place
  }
}
puts $out "  endtask"
puts $out ""
puts $out "  initial begin"
dict for {chain members} $chains {
  puts $out "    length\[$chain\] = [llength $members];"
}
puts $out "    for (int clock = 0; clock < CLOCKS; clock++) begin"
puts $out "      stream\[clock\] = CHAINS'(\{\$urandom, \$urandom\});"
puts $out "    end"
puts $out "    for (int clock = 0; clock < CLOCKS; clock++) begin"
puts $out "      scan_in = stream\[clock\];"
puts $out "      #5 clk = 1'b1;"
puts $out "      #5 clk = 1'b0;"
puts $out "      if (clock + 1 >= LONGEST && clock + 1 < LONGEST + SNAPSHOTS) check_flops(clock + 1);"
puts $out "      for (int chain = 0; chain < CHAINS; chain++) begin"
puts $out "        if (clock + 1 >= length\[chain\]) begin"
puts $out "          checked++;"
puts $out "          if (scan_out\[chain\] !== (stream\[clock + 1 - length\[chain\]\]\[chain\] ^ length\[chain\]\[0\])) begin"
puts $out "            errors++;"
puts $out "            if (errors <= 20) \$display(\"SCAN FAIL chain %0d clock %0d: scan_out %b\", chain, clock, scan_out\[chain\]);"
puts $out "          end"
puts $out "        end"
puts $out "      end"
puts $out "    end"
puts $out "    if (errors == 0) \$display(\"SCAN PASS %0d chains, longest %0d, %0d checks\", CHAINS, LONGEST, checked);"
puts $out "    else \$error(\"SCAN FAIL %0d of %0d checks\", errors, checked);"
puts $out "    \$finish;"
puts $out "  end"
puts $out "endmodule"
close $out
