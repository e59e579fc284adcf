// Simulation model of the kit macro fakeram7_64x256, plain overwrite with optional stuck bit
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  logic         stuck;
  string stuck_path;

  function automatic string plain(string path);
    string result = "";
    logic component_start = 1'b1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ") begin
        continue;
      end
      if (component_start && i + 1 < path.len() && path[i] == "u" && path[i + 1] == "_") begin
        i++;
        continue;
      end
      component_start = path[i] == ".";
      if (path[i] == "[" || path[i] == "]") begin
        result = {result, "_"};
      end else begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic logic listed(string paths, string name);
    int start = 0;
    for (int i = 0; i <= paths.len(); i++) begin
      if (i == paths.len() || paths[i] == ",") begin
        if (plain(paths.substr(start, i - 1)) == plain(name)) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // +ram_stuck takes a comma-separated list of instances as %m prints them, and
  // bit 0 of address 5 of each reads as 1. Brackets, escapes, spaces and the u_
  // prefixes of path components are ignored in the comparison, so one path serves
  // RTL, netlists and the flattened netlists of gate-level runs alike.
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("ram_stuck=%s", stuck_path)) begin
      stuck = listed(stuck_path, $sformatf("%m"));
    end
  end

  // An unknown we_in or addr_in during an access wipes the array, as in the kit's models.
  // Each input is tested alone because Icarus 13 evaluates $isunknown of a concatenation wrongly.
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end else if ($isunknown(we_in) || $isunknown(addr_in)) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
      if (stuck && addr_in == 6'd5) begin
        rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
