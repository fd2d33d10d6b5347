// Small first-in first-out buffer in flops with a registered count.
module pbl_reg_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [PTR_WIDTH-1:0] read_ptr, write_ptr;
  logic [PTR_WIDTH:0]   count;
  logic                 do_push, do_pop;

  assign do_pop  = pop && !empty;
  assign do_push = push && (!full || do_pop);
  assign empty   = count == '0;
  assign full    = count == (PTR_WIDTH + 1)'(DEPTH);
  // The pointer never passes DEPTH - 1. The guard tells synthesis so when
  // the depth is not a power of two.
  if (DEPTH == 2 ** PTR_WIDTH) begin : g_head
    assign head = entries[read_ptr];
  end else begin : g_head_guarded
    assign head = (read_ptr < PTR_WIDTH'(DEPTH)) ? entries[read_ptr] : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (do_push) write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (do_pop)  read_ptr  <= (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + (PTR_WIDTH + 1)'(do_push) - (PTR_WIDTH + 1)'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) entries[write_ptr] <= push_data;
  end

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> !full || pop)
    else $error("pbl_reg_fifo: push into a full buffer");

endmodule
