// Clock gate and SRAM clock probes for the idle run of the clock bench
`timescale 1ns/1ps

package clock_watch;
  bit    counting = 0;
  int    wrappers = 0;
  int    sram_cells = 0;
  int    gate_edges[string];
  real   gate_last_ns[string];
  int    macro_edges[string];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction
endpackage

// One in every clock gate cell
module gate_probe (input wire gclk);
  string name;
  bit    sram;

  // The SRAM gates are the same cell as the unit gates. They are told apart
  // by the u_sram wrapper in the instance path, which a flattened netlist
  // keeps in the escaped cell name.
  initial begin
    name = $sformatf("%m");
    sram = clock_watch::contains(name, "u_sram");
    if (sram)
      clock_watch::sram_cells++;
    else begin
      clock_watch::gate_edges[name] = 0;
      clock_watch::gate_last_ns[name] = 0.0;
    end
  end

  always @(posedge gclk)
    if (!sram) begin
      clock_watch::gate_last_ns[name] = $realtime;
      if (clock_watch::counting)
        clock_watch::gate_edges[name]++;
    end
endmodule

// One in every clock_gate wrapper, to tell a lost cell probe from a netlist
module wrapper_probe;
  initial clock_watch::wrappers++;
endmodule

// One at every SRAM macro, counting clock edges without chip enable
module macro_probe (input wire clk, input wire ce);
  string name;

  initial begin
    name = $sformatf("%m");
    clock_watch::macro_edges[name] = 0;
  end

  always @(posedge clk)
    if (clock_watch::counting && !ce)
      clock_watch::macro_edges[name]++;
endmodule

// The design is flattened for the mutant runs, so the cell is bound rather
// than the wrapper. The macros stand at every level.
bind ICGx1_ASAP7_75t_R gate_probe u_gate_probe (.gclk(GCLK));
bind clock_gate wrapper_probe u_wrapper_probe ();
bind fakeram7_256x32 macro_probe u_macro_probe (.clk(clk), .ce(ce_in));
bind fakeram7_64x21 macro_probe u_macro_probe (.clk(clk), .ce(ce_in));
bind fakeram7_64x256 macro_probe u_macro_probe (.clk(clk), .ce(ce_in));
