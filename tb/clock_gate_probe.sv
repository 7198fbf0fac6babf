package clock_gate_probe_pkg;

  string cell_paths [$];
  int cell_edges [$];

  function automatic int add_cell(input string path);
    cell_paths.push_back(path);
    cell_edges.push_back(0);
    return cell_paths.size() - 1;
  endfunction

endpackage

module clock_gate_probe (
  input wire GCLK
);

  int cell_index = -1;

  initial cell_index = clock_gate_probe_pkg::add_cell($sformatf("%m"));

  always @(posedge GCLK) begin
    if (cell_index >= 0) clock_gate_probe_pkg::cell_edges[cell_index]++;
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_probe u_clock_gate_probe (.GCLK(GCLK));
