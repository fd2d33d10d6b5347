// Two-entry pipeline FIFO whose ready and read side touch only its flags.
module pbl_pipe_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entries;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_valid_next;
  logic                  write_pointer;
  logic                  write_pointer_next;
  logic                  read_pointer;
  logic                  read_pointer_next;
  logic                  accept;
  logic                  release_entry;

  assign accept        = in_valid & in_ready;
  assign release_entry = out_valid & out_ready;
  assign out_data      = entries[read_pointer];

  // FLAGS
  always_comb begin
    entry_valid_next = entry_valid;
    if (accept) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
    if (release_entry) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    write_pointer_next = write_pointer ^ accept;
    read_pointer_next  = read_pointer ^ release_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      out_valid     <= entry_valid_next[read_pointer_next];
      in_ready      <= ~entry_valid_next[write_pointer_next];
    end
  end

  // ENTRIES
  // An empty entry follows the input every cycle, so the write needs no
  // enable from in_valid and the entry simply holds once it is accepted.
  for (genvar index = 0; index < 2; index++) begin : gen_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[index] <= '0;
      end else if (!entry_valid[index]) begin
        entries[index] <= in_data;
      end
    end
  end

endmodule
