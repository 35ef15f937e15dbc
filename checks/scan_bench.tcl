#!/usr/bin/env tclsh

proc fail {message} {
  puts stderr "scan_bench: $message"
  exit 1
}

if {[llength $argv] < 4} {
  fail "usage: scan_bench.tcl LEVEL NETLIST CHAINS OUT_DIR \[BLACKBOX_NETLIST\]"
}
lassign $argv level netlist chain_report out_dir blackbox_netlist
foreach file [list $netlist $chain_report] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

source flow/common/scan.tcl

# module header: name, ports in order, and their directions and widths
proc read_header {file} {
  set channel [open $file]
  set text ""
  while {[gets $channel line] >= 0} {
    append text $line \n
    if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_75t_\w+)\s} $line]} break
  }
  close $channel
  if {![regexp {module\s+(\w+)\s*\(([^)]*)\)\s*;} $text -> module names]} {
    fail "no module header in $file"
  }
  set ports {}
  foreach name [split [string map {\n { } , { }} $names]] {
    if {$name ne ""} {
      dict set ports $name {}
    }
  }
  foreach {- direction msb lsb name} [regexp -all -inline {\m(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $text] {
    if {![dict exists $ports $name]} {
      fail "$name is declared but not in the port list of $module"
    }
    set width [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
    if {$msb ne "" && $lsb != 0} {
      fail "$name\[$msb:$lsb\] does not start at bit 0"
    }
    dict set ports $name [list $direction $width]
  }
  dict for {name value} $ports {
    if {$value eq ""} {
      fail "$name of $module has no declaration"
    }
  }
  list $module $ports
}

lassign [read_header $netlist] module ports
if {$module ne $level} {
  fail "$netlist holds $module, not $level"
}
foreach name {scan_en scan_in scan_out} {
  if {![dict exists $ports $name]} {
    fail "$level has no port $name"
  }
}
set width [lindex [dict get $ports scan_in] 1]
if {[lindex [dict get $ports scan_out] 1] != $width} {
  fail "scan_in and scan_out differ in width"
}

# the level's own chains, from the package
set port_chains [package_value PORT_SCAN_CHAINS]
if {$level eq "emi_port"} {
  set first_bit 0
  set last_bit [expr {$port_chains - 1}]
} else {
  set first_bit [expr {[package_value PORTS] * $port_chains}]
  set last_bit [expr {[package_value TOP_SCAN_CHAINS] - 1}]
}
set own_bits {}
for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
  lappend own_bits $bit
}
if {[lindex $own_bits end] >= $width} {
  fail "scan_in is $width bits wide, short of chain [lindex $own_bits end]"
}

# chain report of the stitcher: bit, clock, length, first and last flop
set chains {}
set channel [open $chain_report]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  lassign $fields bit clock length
  if {[llength $fields] != 5 || ![string is integer -strict $bit] || ![string is integer -strict $length] || $length < 1} {
    fail "$chain_report line $number not understood: $line"
  }
  if {[dict exists $chains $bit]} {
    fail "$chain_report lists chain $bit twice"
  }
  dict set chains $bit [list $clock $length]
}
close $channel
if {[lsort -integer [dict keys $chains]] ne $own_bits} {
  fail "$chain_report lists chains {[lsort -integer [dict keys $chains]]}, $level owns {$own_bits}"
}

# the partition as a black box, from the header of its netlist
set stub ""
if {$blackbox_netlist ne ""} {
  if {![file readable $blackbox_netlist]} {
    fail "cannot read $blackbox_netlist"
  }
  lassign [read_header $blackbox_netlist] box box_ports
  append stub "module $box (\n  " [join [dict keys $box_ports] ",\n  "] "\n);\n"
  dict for {name value} $box_ports {
    lassign $value direction bits
    append stub [format "  %s %s%s;\n" $direction [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}] $name]
  }
  append stub "endmodule\n"
}

# Every clock port carries the shift clock, resets are held off, and other inputs are 0.
set connections {}
dict for {name value} $ports {
  lassign $value direction bits
  if {$direction eq "output"} {
    set signal [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } elseif {[string match clk_* $name]} {
    set signal shift_clock
  } elseif {$name eq "scan_en"} {
    set signal "1'b1"
  } elseif {$name eq "scan_in"} {
    set signal scan_in
  } elseif {[string match rst_*_n $name]} {
    set signal "1'b1"
  } else {
    set signal "'0"
  }
  lappend connections [format "    .%s(%s)" $name $signal]
}

set bits [lsort -integer [dict keys $chains]]
set lengths [lmap bit $bits {lindex [dict get $chains $bit] 1}]
set clocks [lmap bit $bits {lindex [dict get $chains $bit] 0}]
set chain_count [llength $bits]
set bit_list [join $bits ", "]
set length_list [join $lengths ", "]
set clock_list \"[join $clocks {", "}]\"
set connection_text [join $connections ",\n"]

set text [subst -nocommands {`timescale 1ns / 10ps

module scan_shift_tb;
  localparam int WIDTH = $width;
  localparam int CHAINS = $chain_count;
  localparam int BIT [CHAINS] = '{$bit_list};
  localparam int LENGTH [CHAINS] = '{$length_list};
  localparam string CLOCK [CHAINS] = '{$clock_list};
  localparam int CHECKED = 256;
  localparam realtime PERIOD = 10ns;

  logic shift_clock = 0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  bit pattern [CHAINS][\$];
  int errors = 0;
  int compared = 0;
  int longest = 0;

  $module dut (
$connection_text
  );

  initial begin
    int edge_count;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    end
    edge_count = longest + CHECKED;

    for (int c = 0; c < CHAINS; c++) begin
      for (int e = 0; e < edge_count; e++) begin
        pattern[c].push_back(bit'(\$urandom));
      end
      scan_in[BIT[c]] = pattern[c][0];
    end

    #(PERIOD / 2);
    for (int e = 0; e < edge_count; e++) begin
      shift_clock = 1;
      #(PERIOD / 2);
      shift_clock = 0;

      // each flop has QN alone, so a chain of odd length inverts
      for (int c = 0; c < CHAINS; c++) begin
        int first;
        first = e - LENGTH[c] + 1;
        if (first >= 0 && first < CHECKED) begin
          logic expected;
          expected = pattern[c][first] ^ LENGTH[c][0];
          compared++;
          if (scan_out[BIT[c]] !== expected) begin
            errors++;
            if (errors <= 20) begin
              \$display("ERROR chain %0d (%s, %0d flops): bit %0d shifted in came out as %b, expected %b",
                BIT[c], CLOCK[c], LENGTH[c], first, scan_out[BIT[c]], expected);
            end
          end
        end
        if (e + 1 < edge_count) begin
          scan_in[BIT[c]] = pattern[c][e + 1];
        end
      end
      #(PERIOD / 2);
    end

    \$display("chains %0d, longest %0d flops, %0d bits compared, %0d wrong", CHAINS, longest, compared, errors);
    if (errors != 0 || compared != CHAINS * CHECKED) begin
      \$error("SCAN FAIL");
    end else begin
      \$display("SCAN PASS");
    end
    \$finish;
  end
endmodule
}]

file mkdir $out_dir
set channel [open [file join $out_dir scan_shift_tb.sv] w]
puts -nonewline $channel $text
close $channel
if {$stub ne ""} {
  set channel [open [file join $out_dir blackbox.v] w]
  puts -nonewline $channel $stub
  close $channel
}
puts "scan_bench: $level, [llength $bits] chains of [join $lengths {, }] flops"
