#!/usr/bin/env tclsh

proc fail {message} {
  puts stderr "scan_bench: $message"
  exit 1
}

if {[llength $argv] != 4 && [llength $argv] != 6} {
  fail "usage: scan_bench.tcl LEVEL NETLIST CHAINS OUT_DIR \[PARTITION_NETLIST PARTITION_CHAINS\]"
}
lassign $argv level netlist chain_report out_dir partition_netlist partition_report
foreach file [concat $netlist $chain_report $partition_netlist $partition_report] {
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

# Chain report of the stitcher, one line a chain: bit, clock, length, first and last flop.
# Returns {clock length} by bit, and fails unless the bits are exactly those given.
proc read_chains {file bits} {
  set chains {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    lassign $fields bit clock length
    if {[llength $fields] != 5 || ![string is integer -strict $bit] || ![string is integer -strict $length] || $length < 1} {
      fail "$file line $number not understood: $line"
    }
    if {[dict exists $chains $bit]} {
      fail "$file lists chain $bit twice"
    }
    dict set chains $bit [list $clock $length]
  }
  close $channel
  if {[lsort -integer [dict keys $chains]] ne $bits} {
    fail "$file lists chains {[lsort -integer [dict keys $chains]]}, not {$bits}"
  }
  return $chains
}

proc bit_range {first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits $bit
  }
  return $bits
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

# the level's own chains
set port_chains [package_value PORT_SCAN_CHAINS]
set partition_bits [expr {[package_value PORTS] * $port_chains}]
if {$level eq "emi_port"} {
  set level_chains $port_chains
  set own_bits [bit_range 0 [expr {$port_chains - 1}]]
} else {
  set level_chains [package_value TOP_SCAN_CHAINS]
  set own_bits [bit_range $partition_bits [expr {$level_chains - 1}]]
}
set chains [read_chains $chain_report $own_bits]

# Die bits 6N to 6N+5 are partition N's chains. The top must put no flop of its own on them,
# so each is as long as the same chain in the partition's report.
if {$partition_netlist ne ""} {
  lassign [read_header $partition_netlist] partition partition_ports
  foreach name {scan_in scan_out} {
    if {![dict exists $partition_ports $name] || [lindex [dict get $partition_ports $name] 1] != $port_chains} {
      fail "$partition has no $name of $port_chains bits"
    }
  }
  set partition_chains [read_chains $partition_report [bit_range 0 [expr {$port_chains - 1}]]]
  foreach bit [bit_range 0 [expr {$partition_bits - 1}]] {
    if {[dict exists $chains $bit]} {
      fail "chain $bit is both the level's own and a partition's"
    }
    dict set chains $bit [dict get $partition_chains [expr {$bit % $port_chains}]]
  }
}

# every scan pin on a known chain
set bits [lsort -integer [dict keys $chains]]
set missing {}
foreach bit [bit_range 0 [expr {$width - 1}]] {
  if {![dict exists $chains $bit]} {
    lappend missing $bit
  }
}
if {[llength $missing]} {
  fail "$level has no chain for scan bits {$missing}"
}
if {[llength $bits] != $width || $width != $level_chains} {
  fail "$level has chains {$bits} for $width scan pins, and the package gives $level_chains"
}

# Every clock port carries the shift clock, resets are held off, and other inputs are 0.
set connections {}
dict for {name value} $ports {
  lassign $value direction port_width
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
  localparam int PACKAGE_CHAINS = $level_chains;
  localparam int BIT [CHAINS] = '{$bit_list};
  localparam int LENGTH [CHAINS] = '{$length_list};
  localparam string CLOCK [CHAINS] = '{$clock_list};
  localparam int CHECKED = 256;
  localparam int SPARE = 64;
  localparam realtime PERIOD = 10ns;

  logic shift_clock = 0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  bit pattern [CHAINS][\$];
  logic observed [CHAINS][\$];
  int wrong [CHAINS];
  int errors = 0;
  int compared = 0;
  int length_errors = 0;
  int failed_chains = 0;
  int longest = 0;

  $module dut (
$connection_text
  );

  initial begin
    int edge_count;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
      wrong[c] = 0;
    end
    edge_count = longest + SPARE + CHECKED;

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
        observed[c].push_back(scan_out[BIT[c]]);
        first = e - LENGTH[c] + 1;
        if (first >= 0 && first < CHECKED) begin
          compared++;
          if (scan_out[BIT[c]] !== (pattern[c][first] ^ LENGTH[c][0])) begin
            errors++;
            wrong[c]++;
          end
        end
        if (e + 1 < edge_count) begin
          scan_in[BIT[c]] = pattern[c][e + 1];
        end
      end
      #(PERIOD / 2);
    end

    // A chain's length is the shortest delay at which all CHECKED bits come out as they went
    // in. Shifting SPARE more edges lets a chain that is too long be measured as well.
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      found = 0;
      for (int flops = 1; flops + CHECKED - 1 <= edge_count && found == 0; flops++) begin
        bit match;
        match = 1;
        for (int k = 0; k < CHECKED && match; k++) begin
          match = observed[c][flops - 1 + k] === (pattern[c][k] ^ flops[0]);
        end
        if (match) begin
          found = flops;
        end
      end
      if (found != LENGTH[c]) begin
        length_errors++;
      end
      if (wrong[c] != 0 || found != LENGTH[c]) begin
        string length_text;
        failed_chains++;
        if (found == 0) begin
          length_text = \$sformatf("no length up to %0d flops matches", edge_count - CHECKED + 1);
        end else begin
          length_text = \$sformatf("%0d flops found", found);
        end
        \$display("ERROR chain %0d (%s, %0d flops): %0d of %0d bits wrong, %s",
          BIT[c], CLOCK[c], LENGTH[c], wrong[c], CHECKED, length_text);
      end
    end

    \$display("chains %0d, longest %0d flops, %0d of %0d bits compared, %0d wrong, length wrong in %0d",
      CHAINS, longest, compared, PACKAGE_CHAINS * CHECKED, errors, length_errors);
    if (failed_chains != 0 || compared != PACKAGE_CHAINS * CHECKED) begin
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
puts "scan_bench: $level from $netlist"
if {$partition_netlist ne ""} {
  puts "scan_bench: $partition from $partition_netlist"
}
puts "scan_bench: [llength $bits] chains of [join $lengths {, }] flops"
