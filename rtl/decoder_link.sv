// Header and symbol queue towards the decoder
//
// Eight beats wait in a shift queue whose first entry drives the dec_ ports.
// While hdr_valid is high we hold sym_ready low from the next cycle on, so a
// header presented without gaps is never split by a symbol.
module decoder_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hdr_valid,
  input  logic [15:0] hdr_data,
  input  logic        hdr_last,
  output logic        hdr_ready,
  input  logic        sym_valid,
  input  logic [15:0] sym_data,
  input  logic        sym_last,
  output logic        sym_ready,
  output logic [15:0] dec_data,
  output logic        dec_header,
  output logic        dec_last,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        empty
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        header;
    logic        last;
    logic [15:0] data;
  } beat_t;

  beat_t      entry [DEPTH];
  logic [3:0] count;

  logic  take_header;
  logic  take_symbol;
  logic  pop;
  beat_t header_beat;
  beat_t symbol_beat;

  assign take_header = hdr_valid && hdr_ready;
  assign take_symbol = sym_valid && sym_ready;
  assign pop = dec_valid && dec_ready;
  assign header_beat = '{header: 1'b1, last: hdr_last, data: hdr_data};
  assign symbol_beat = '{header: 1'b0, last: sym_last, data: sym_data};

  // Both outcomes of dec_ready are prepared, so the port only drives the final select.
  beat_t      entry_held [DEPTH];
  beat_t      entry_popped [DEPTH];
  logic [3:0] count_held;
  logic [3:0] count_popped;

  assign count_held = count + {3'd0, take_symbol} + {3'd0, take_header};
  assign count_popped = count_held - 4'd1;

  // A symbol taken in the cycle in which hdr_valid rises goes ahead of the
  // header beat. It was despread before the header was raised, and a status
  // beat sent together with abort must follow the last symbol.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_held[i] = entry[i];
      if (take_symbol && 4'(i) == count) begin
        entry_held[i] = symbol_beat;
      end
      if (take_header && 4'(i) == count + {3'd0, take_symbol}) begin
        entry_held[i] = header_beat;
      end
      entry_popped[i] = (i < DEPTH - 1) ? entry[(i + 1) % DEPTH] : entry[i];
      if (take_symbol && 4'(i) == count - 4'd1) begin
        entry_popped[i] = symbol_beat;
      end
      if (take_header && 4'(i) == count - 4'd1 + {3'd0, take_symbol}) begin
        entry_popped[i] = header_beat;
      end
    end
  end

  logic [3:0] count_next;

  assign count_next = pop ? count_popped : count_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
      count <= 4'd0;
      dec_valid <= 1'b0;
      empty <= 1'b1;
      hdr_ready <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= pop ? entry_popped[i] : entry_held[i];
      end
      count <= count_next;
      dec_valid <= count_next != 4'd0;
      empty <= count_next == 4'd0;
      hdr_ready <= count_next < 4'(DEPTH);
      sym_ready <= count_next < 4'(DEPTH - 1) && !hdr_valid;
    end
  end

  assign dec_data = entry[0].data;
  assign dec_header = entry[0].header;
  assign dec_last = entry[0].last;

endmodule
