module sequence_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_abort,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic [16:0] push_literal_length,
  input  logic [16:0] push_match_length,
  input  logic [16:0] push_offset,
  input  logic        push_last,

  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [16:0] pop_literal_length,
  output logic [16:0] pop_match_length,
  output logic [16:0] pop_offset,
  output logic        pop_last
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][51:0] entries;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  occupancy;
  logic        push;
  logic        pop;

  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;

  // Each entry has a clock gate that opens for a push into it, in place of a hold multiplexer. The entries
  // are registers of their own blocks, so that no tool reads them as a memory.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate_entry (
      .clk         (clk),
      .enable      ((push && write_pointer == 4'(k)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [51:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {push_last, push_offset, push_match_length, push_literal_length};
    end

    assign entries[k] = entry;
  end

  assign {pop_last, pop_offset, pop_match_length, pop_literal_length} = entries[read_pointer];

  // full and empty are registered
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      occupancy <= 5'd0;
      push_ready <= 1'b1;
      pop_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      case ({push, pop})
        2'b10: begin
          occupancy <= occupancy + 5'd1;
          push_ready <= occupancy != 5'(DEPTH - 1);
          pop_valid <= 1'b1;
        end
        2'b01: begin
          occupancy <= occupancy - 5'd1;
          push_ready <= 1'b1;
          pop_valid <= occupancy != 5'd1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      occupancy_in_range : assert (occupancy <= 5'(DEPTH));
    end
  end

endmodule
