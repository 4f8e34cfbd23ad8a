// SRAM clock gates held open for the late-read bench configuration
`timescale 1ns/1ps

package sram_gates;
  int forced = 0;
  int free_edges[string];
  int unit_test_edges[string];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction
endpackage

// One in every clock gate cell
module sram_gate_open (input wire gclk, input wire enable, input wire test_enable);
  string name;
  bit    sram;

  // The SRAM gates are the same cell as the unit gates and are told apart by
  // the u_sram wrapper in the instance path, which a flattened netlist keeps
  // in the escaped cell name. The bench may not name instances of the design,
  // so the test enable of the enclosing cell is reached upwards by the cell's
  // module name. Only the SRAM cells are forced, because scan_en would also
  // open the unit gates.
  initial begin
    name = $sformatf("%m");
    sram = sram_gates::contains(name, "u_sram");
    if (sram) begin
      sram_gates::free_edges[name] = 0;
      sram_gates::forced++;
      force ICGx1_ASAP7_75t_R.SE = 1'b1;
    end else
      sram_gates::unit_test_edges[name] = 0;
  end

  // A unit gate edge with its test enable high means the force reached the
  // shared scan_en net
  always @(posedge gclk)
    if (sram && !enable)
      sram_gates::free_edges[name]++;
    else if (!sram && test_enable)
      sram_gates::unit_test_edges[name]++;
endmodule

// The mutant runs flatten the design, so the cell is bound, not the wrapper
bind ICGx1_ASAP7_75t_R sram_gate_open u_gate_open (.gclk(GCLK), .enable(ENA), .test_enable(SE));
