# Four-state reset simulation of a Minyar-CE netlist: reset reaches every register it must, and no control output is X or Z after it
# Run: CHECK_NETLIST=build/flow/results/asap7/minyar_ce/base/1_2_yosys.v tclsh scripts/four_state_sim.tcl

source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set core_reset_cycles 2
set half_reset_cycles 2
set window_cycles 200
set control_outputs {coef_valid coef_last irq axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}

# Every flop starts at X, as the kit's models do without an initial value. Both reset pins start high and
# fall before the first clock edge, because a pin that is low from time 0 has no falling edge and the
# synchronizer flops, which are set asynchronously, would keep X. Each pin is then held low across exactly
# its minimum number of edges. The registers behind the resets are probed once just after the reset and
# once at the end, and the outputs at every falling edge of clk_core in between. One register write and
# one read give the response codes a valid cycle in the window.
set bench_template {`timescale 1ns/1ps
module four_state_tb;
  localparam int WINDOW = @WINDOW@;

  reg clk_core = 1'b0;
  reg clk_half = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_half_n = 1'b1;
  reg released = 1'b0;
  reg axil_awvalid = 1'b0;
  reg [11:0] axil_awaddr = '0;
  reg axil_wvalid = 1'b0;
  reg [31:0] axil_wdata = '0;
  reg [3:0] axil_wstrb = '0;
  reg axil_bready = 1'b0;
  reg axil_arvalid = 1'b0;
  reg [11:0] axil_araddr = '0;
  reg axil_rready = 1'b0;
  wire coef_valid;
  wire coef_last;
  wire [7:0] coef_bin;
  wire [127:0] coef_data;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;
  wire [15:0] scan_out;
  integer file;
  integer unknown = 0;
  integer cycle;
  integer waited;

  minyar_ce dut (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .sample_valid(1'b0),
    .sample_start(1'b0),
    .sample_data('0),
    .coef_valid(coef_valid),
    .coef_last(coef_last),
    .coef_bin(coef_bin),
    .coef_data(coef_data),
    .coef_ready(1'b1),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .irq(irq),
    .scan_enable(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks, rising edges aligned
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.5;
    forever begin
      clk_half = 1'b1;
      #1;
      clk_half = 1'b0;
      #1;
    end
  end

  // resets
  initial begin
    #0.25;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    fork
      begin
        repeat (@CORE_RESET@) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (@HALF_RESET@) @(posedge clk_half);
        @(negedge clk_half);
        rst_half_n = 1'b1;
      end
    join
    released = 1'b1;
  end

  task automatic probe(input string label, input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1)
      $fdisplay(file, "register %s %s %b", label, name, value);
  endtask

  task automatic registers(input string label);
@PROBES@
  endtask

  task automatic sample(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      $fdisplay(file, "unknown %0.3f %s %b", $realtime, name, value);
    end
  endtask

  // control outputs
  initial begin
    file = $fopen("@RESULTS@", "w");
    wait (released);
    @(negedge clk_core);
    registers("after_reset");
    for (cycle = 0; cycle < WINDOW; cycle = cycle + 1) begin
      @(negedge clk_core);
      sample("coef_valid", coef_valid);
      sample("coef_last", coef_last);
      sample("irq", irq);
      sample("axil_awready", axil_awready);
      sample("axil_wready", axil_wready);
      sample("axil_bvalid", axil_bvalid);
      sample("axil_arready", axil_arready);
      sample("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1'b1) begin
        sample("axil_bresp[0]", axil_bresp[0]);
        sample("axil_bresp[1]", axil_bresp[1]);
      end
      if (axil_rvalid === 1'b1) begin
        sample("axil_rresp[0]", axil_rresp[0]);
        sample("axil_rresp[1]", axil_rresp[1]);
      end
    end
    registers("window_end");
    $fdisplay(file, "window %0d %0d", WINDOW, unknown);
    $fclose(file);
    $finish;
  end

  // one write to IRQ_ENABLE and one read of ID
  initial begin
    wait (released);
    repeat (16) @(posedge clk_half);
    #0.1;
    axil_awaddr = 12'h010;
    axil_wdata = 32'h0;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    for (waited = 0; waited < 32 && (axil_awvalid || axil_wvalid); waited = waited + 1) begin
      @(posedge clk_half);
      if (axil_awready === 1'b1)
        axil_awvalid <= 1'b0;
      if (axil_wready === 1'b1)
        axil_wvalid <= 1'b0;
      #0.1;
    end
    for (waited = 0; waited < 32 && axil_bready; waited = waited + 1) begin
      @(posedge clk_half);
      if (axil_bvalid === 1'b1) begin
        $fdisplay(file, "write %0.3f %b", $realtime, axil_bresp);
        axil_bready <= 1'b0;
      end
      #0.1;
    end
    axil_araddr = 12'h034;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    for (waited = 0; waited < 32 && axil_arvalid; waited = waited + 1) begin
      @(posedge clk_half);
      if (axil_arready === 1'b1)
        axil_arvalid <= 1'b0;
      #0.1;
    end
    for (waited = 0; waited < 32 && axil_rready; waited = waited + 1) begin
      @(posedge clk_half);
      if (axil_rvalid === 1'b1) begin
        $fdisplay(file, "read %0.3f %b %h", $realtime, axil_rresp, axil_rdata);
        axil_rready <= 1'b0;
      end
      #0.1;
    end
  end
endmodule
}

# The registers whose D input a synchronizer output reaches. Scan inputs are left out, because a chain
# may run on from a register behind the reset.
proc reset_endpoints {from} {
  set ends [dict create]
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    dict set ends [get_full_name $pin] 1
  }
  set cells [dict create]
  foreach cell [get_fanout -from $from -endpoints_only -flat -only_cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "SI" && [dict exists $ends [get_full_name $pin]]} {
        dict set cells [get_full_name $cell] $cell
        break
      }
    }
  }
  return $cells
}

# The synchronizers of each reset port and the registers behind them, found by OpenSTA on the netlist.
# A port may reach only the set pins of its synchronizer flops. In each synchronizer the first stage has a
# constant D and feeds the D of the second stage, both on the same clock port.
proc list_reset_registers {netlist output} {
  suppress_msg 1212
  foreach file [corner_libraries SS] {
    read_liberty $file
  }
  read_verilog $netlist
  link_design minyar_ce

  set clock_of [dict create]
  foreach clock {clk_core clk_half} {
    foreach pin [get_fanout -from [get_ports $clock] -flat] {
      dict set clock_of [get_full_name $pin] $clock
    }
  }

  set handle [open $output w]
  foreach port {rst_core_n rst_half_n} {
    set flops [dict create]
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] ne "SETN" || ![string match DFFASRHQN* [get_property $cell ref_name]]} {
        error "$port reaches [get_full_name $pin], which is not the set pin of a synchronizer flop"
      }
      dict set flops [get_full_name $cell] $cell
    }
    if {[dict size $flops] == 0} {
      error "$port reaches no synchronizer flop"
    }

    # stages
    set first_stages {}
    set second_stages {}
    dict for {name cell} $flops {
      set clock_pin [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
      if {![dict exists $clock_of $clock_pin]} {
        error "no clock port reaches the synchronizer flop $name"
      }
      set sources {}
      foreach start [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {$start_name eq "$name/D"} {
          continue
        }
        if {![regexp {^(.*)/CLK$} $start_name -> source] || ![dict exists $flops $source]} {
          set source $start_name
        }
        lappend sources $source
      }
      if {[llength $sources] == 0} {
        lappend first_stages $name
      } elseif {[llength $sources] == 1 && [dict exists $flops [lindex $sources 0]]} {
        lappend second_stages $name [lindex $sources 0]
      } else {
        error "the synchronizer flop $name of $port takes its D from [join $sources {, }]"
      }
    }

    # pairs and the registers behind each
    set paired {}
    foreach {second first} $second_stages {
      set clock [dict get $clock_of $second/CLK]
      if {$first ni $first_stages || $first in $paired || [dict get $clock_of $first/CLK] ne $clock} {
        error "the synchronizer flop $second of $port does not follow a first stage of its own on $clock"
      }
      lappend paired $first
      puts $handle "synchronizer $port $clock $first $second"
      set output_pin [get_pins -of_objects [dict get $flops $second] -filter "direction == output"]
      dict for {name cell} [reset_endpoints $output_pin] {
        set master [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF)} $master] && ![dict exists $flops $name]} {
          set pin [get_pins -of_objects $cell -filter "direction == output"]
          puts $handle "register $port $name [get_property $pin lib_pin_name]"
        } elseif {[string match ICG* $master]} {
          puts $handle "gate $port $name"
        }
      }
    }
    foreach first $first_stages {
      if {$first ni $paired} {
        error "the synchronizer flop $first of $port has no second stage"
      }
    }
  }
  puts $handle done
  close $handle
}

proc run_check {} {
  global core_reset_cycles half_reset_cycles window_cycles control_outputs bench_template

  set netlist [file normalize [setting CHECK_NETLIST build/flow/results/asap7/minyar_ce/base/1_2_yosys.v]]
  if {![file readable $netlist]} {
    error "netlist $netlist is missing"
  }
  set work [file normalize [setting CHECK_WORK build/checks/four_state]]
  set time_limit [setting CHECK_TIMEOUT 1800]
  set macro_models [lsort [glob -nocomplain tb/macros/*.v]]
  if {[llength $macro_models] == 0} {
    error "no macro models in tb/macros (run from the repository root)"
  }
  require_tools {iverilog vvp sta timeout}
  file mkdir $work

  # registers behind the resets
  set register_list [file join $work reset_registers.txt]
  file delete -force $register_list
  set ::env(CHECK_NETLIST) $netlist
  set ::env(CHECK_REGISTER_LIST) $register_list
  run_logged [file join $work sta.log] $time_limit sta -no_init -exit [file normalize [info script]]
  unset ::env(CHECK_REGISTER_LIST)
  set handle [open $register_list]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines end] ne "done"} {
    error "the register list is incomplete (log [file join $work sta.log])"
  }

  # Yosys names a flop with a synchronous reset that overrides its enable $_SDFF_ or $_SDFFE_. Those
  # must be known after reset. A $_SDFFCE_ flop takes its reset only when enabled, and the others see
  # the reset only through their enable or data, so they may stay X. The synchronizer flops are set by
  # the pin and must be known after reset too.
  set judged {}
  set other [dict create]
  set gates [dict create]
  set synchronizers {}
  set probes {}
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^synchronizer (\S+) (\S+) (\S+) (\S+)$} $line -> port clock first second]} {
      lappend synchronizers "$port on $clock"
      foreach name [list $first $second] {
        lappend judged $name
        lappend probes "    probe(label, \"$name\", dut.\\$name .QN);"
      }
    } elseif {[regexp {^register (\S+) (\S+) (\S+)$} $line -> port name pin]} {
      if {$name in $judged || [dict exists $other $name]} {
        continue
      }
      if {[regexp {\$_SDFFE?_} $name]} {
        lappend judged $name
        lappend probes "    probe(label, \"$name\", dut.\\$name .$pin);"
      } else {
        dict set other $name 1
      }
    } elseif {[regexp {^gate (\S+) (\S+)$} $line -> port name]} {
      dict set gates $name 1
    } else {
      error "register list line not understood: $line"
    }
  }
  if {[llength $judged] == 2 * [llength $synchronizers]} {
    error "no register behind the resets has a synchronous reset by its name"
  }

  # bench and simulation
  set cells [build_cell_models $work]
  set results [file join $work results.txt]
  set bench [file join $work four_state_tb.v]
  set handle [open $bench w]
  puts -nonewline $handle [string map [list @WINDOW@ $window_cycles @CORE_RESET@ $core_reset_cycles \
    @HALF_RESET@ $half_reset_cycles @RESULTS@ $results @PROBES@ [join $probes "\n"]] $bench_template]
  close $handle

  file delete -force $results
  set image [file join $work four_state.vvp]
  run_logged [file join $work iverilog.log] $time_limit \
    iverilog -g2012 -s four_state_tb -o $image $bench $netlist $cells {*}$macro_models
  run_logged [file join $work vvp.log] $time_limit vvp -n $image
  if {![file readable $results]} {
    error "the bench wrote no results (log [file join $work vvp.log])"
  }

  set handle [open $results]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set unknowns {}
  set unknown_registers [dict create after_reset {} window_end {}]
  set window ""
  set write ""
  set read ""
  foreach line $lines {
    if {[regexp {^unknown (\S+) (\S+) ([xz])$} $line -> time name value]} {
      lappend unknowns [list $time $name $value]
    } elseif {[regexp {^register (after_reset|window_end) (\S+) ([xz])$} $line -> label name value]} {
      dict lappend unknown_registers $label $name
    } elseif {[regexp {^window ([0-9]+) ([0-9]+)$} $line -> cycles count]} {
      set window [list $cycles $count]
    } elseif {[regexp {^write (\S+) ([01xz]{2})$} $line -> time code]} {
      set write [list $time $code]
    } elseif {[regexp {^read (\S+) ([01xz]{2}) ([0-9a-fxz]{8})$} $line -> time code data]} {
      set read [list $time $code $data]
    } else {
      error "results line not understood: $line"
    }
  }
  if {$window eq ""} {
    error "the bench ended before the window was complete (log [file join $work vvp.log])"
  }

  # report
  set failures {}
  foreach {label moment} {after_reset "just after reset" window_end "at the end of the window"} {
    set names [dict get $unknown_registers $label]
    foreach name [lrange $names 0 9] {
      puts "unknown: register $name $moment"
    }
    if {[llength $names] > 0} {
      lappend failures "[llength $names] of [llength $judged] synchronizer flops and registers with a synchronous reset are X $moment"
    }
  }
  foreach unknown [lrange $unknowns 0 19] {
    lassign $unknown time name value
    puts "unknown: $name is $value at $time ns"
  }
  if {[llength $unknowns] > 0} {
    set names {}
    foreach unknown $unknowns {
      if {[lindex $unknown 1] ni $names} {
        lappend names [lindex $unknown 1]
      }
    }
    lappend failures "[llength $unknowns] X or Z samples on [join $names {, }]"
  }
  if {$write eq ""} {
    lappend failures "the write to IRQ_ENABLE got no response"
  }
  if {$read eq ""} {
    lappend failures "the read of ID got no response"
  }

  set response {00 OKAY 01 EXOKAY 10 SLVERR 11 DECERR}
  puts "reset: rst_core_n $core_reset_cycles clk_core cycles, rst_half_n $half_reset_cycles clk_half cycles, from every flop at X"
  puts "synchronizers: [join $synchronizers {, }], [expr {2 * [llength $synchronizers]}] flops"
  set reset_flops [expr {[llength $judged] - 2 * [llength $synchronizers]}]
  puts "registers behind the resets: [expr {$reset_flops + [dict size $other]}] flops and [dict size $gates] clock gates,\
    $reset_flops with a synchronous reset and the synchronizer flops judged, [llength [dict get $unknown_registers after_reset]]\
    X after reset, [llength [dict get $unknown_registers window_end]] X at the end of the window"
  puts "window: [lindex $window 0] clk_core cycles after reset, [llength $control_outputs] control outputs and both\
    response codes when valid, [llength $unknowns] X or Z samples"
  if {$write ne ""} {
    set code [lindex $write 1]
    puts "write IRQ_ENABLE: response [expr {[dict exists $response $code] ? [dict get $response $code] : $code}] at [lindex $write 0] ns"
  }
  if {$read ne ""} {
    set code [lindex $read 1]
    puts "read ID: response [expr {[dict exists $response $code] ? [dict get $response $code] : $code}],\
      data 0x[lindex $read 2] at [lindex $read 0] ns"
  }
  puts "netlist: $netlist"
  return $failures
}

if {[info exists ::env(CHECK_REGISTER_LIST)]} {
  if {[catch {list_reset_registers $::env(CHECK_NETLIST) $::env(CHECK_REGISTER_LIST)} message]} {
    puts "FAIL register list: $message"
    exit 1
  }
  exit 0
}

if {[catch {run_check} failures]} {
  puts "FAIL four-state simulation could not run: $failures"
  exit 1
}
foreach failure $failures {
  puts "FAIL four-state: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "four-state: pass"
