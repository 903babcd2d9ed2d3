// stuck cells placed by the testbench
// A cell is named by the instance of its macro, an entry and a bit, and always reads its stuck
// value. The instance is given as names that must appear in that order in the path, because a
// netlist may rename the levels that were flattened. With the list empty the model is a plain memory.
package fakeram_fault;
  string place[$];
  int    entry[$];
  int    position[$];
  bit    value[$];

  function automatic bit holds(string path, string names);
    string name;
    int    from;
    int    start;
    int    found;
    from = 0;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ".") begin
        name = names.substr(start, i - 1);
        found = -1;
        for (int j = from; j + name.len() <= path.len() && found < 0; j++) begin
          if (path.substr(j, j + name.len() - 1) == name) found = j;
        end
        if (found < 0) return 1'b0;
        from = found + name.len();
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction
endpackage

// plain-write model with the PDK macro pins
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  string     here;
  reg [63:0] word;

  initial here = $sformatf("%m");

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      word = mem[addr_in];
      for (int i = 0; i < fakeram_fault::place.size(); i++) begin
        if (addr_in == fakeram_fault::entry[i] && fakeram_fault::holds(here, fakeram_fault::place[i]))
          word[fakeram_fault::position[i]] = fakeram_fault::value[i];
      end
      rd_out <= word;
    end else begin
      // read data lasts one cycle, as at the macro
      rd_out <= 64'bx;
    end
  end

endmodule
