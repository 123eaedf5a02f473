module bpu_history #(
  parameter N = 4
) (
  input  wire            clk,
  input  wire            core_rst_n,

  input  wire [7:0]      alloc_ptr,
  input  wire [7:0]      p1_btb_index,
  input  wire [11:0]     p1_tag12,
  input  wire            p1_advance,
  input  wire            btb_taken,
  input  wire            tat_pair,

  input  wire            flush_valid,
  input  wire [7:0]      redirect_ptr,
  input  wire            redirect_taken,

  input  wire            override_valid,
  input  wire [7:0]      override_ptr,
  input  wire            override_taken,

  input  wire            rhash_valid,
  input  wire [7:0]      rhash_ptr,
  input  wire [7:0]      rhash_btb_index,
  input  wire [11:0]     rhash_tag12,

  output wire [8*N-1:0]  look_index,
  output wire [9*N-1:0]  look_tag,
  output wire [8*N-1:0]  rhash_index,
  output wire [9*N-1:0]  rhash_tag
);

  // history length of table t in 16-block lines, longest 128 blocks
  function integer history_lines;
    input integer t;
    input integer tables;
    begin
      case (tables)
        3:       history_lines = (t == 0) ? 1 : (t == 1) ? 3 : 8;
        5:       history_lines = (t == 0) ? 1 : (t == 1) ? 2 : (t == 2) ? 3 : (t == 3) ? 5 : 8;
        default: history_lines = (t == 0) ? 1 : (t == 1) ? 2 : (t == 2) ? 4 : 8;
      endcase
    end
  endfunction

  // Sklansky prefix parity of one column
  function [15:0] prefix_parity;
    input [15:0] bits;
    reg   [15:0] p;
    integer stage;
    integer m;
    begin
      p = bits;
      for (stage = 0; stage < 4; stage = stage + 1) begin
        for (m = 0; m < 16; m = m + 1) begin
          if (((m >> stage) & 1) == 1) begin
            p[m] = p[m] ^ p[((m >> stage) << stage) - 1];
          end
        end
      end
      prefix_parity = p;
    end
  endfunction

  // Parity of one column over the circular run of lines that ends at end_line (one-hot).
  // The run is the difference of two prefixes, plus the column total when it wraps.
  function window_parity;
    input [15:0] prefix;
    input [15:0] end_line;
    input integer lines;
    reg   [15:0] start_line;
    reg   [15:0] wrap_lines;
    integer m;
    begin
      for (m = 0; m < 16; m = m + 1) begin
        start_line[m] = end_line[(m + lines) % 16];
        wrap_lines[m] = (m < lines);
      end
      window_parity = (|(prefix & end_line)) ^ (|(prefix & start_line)) ^ ((|(end_line & wrap_lines)) & prefix[15]);
    end
  endfunction

  // Folded history of the blocks below ptr. Bit a of the buffer belongs to column a mod 16
  // and line a / 16. Columns are folded by absolute position and then rotated by ptr mod 16,
  // so each folded bit collects the blocks of one age class whatever the pointer.
  function [15:0] fold_history;
    input [255:0] prefix;
    input [7:0]   ptr;
    input integer lines;
    reg   [15:0] line;
    reg   [15:0] previous_line;
    reg   [15:0] column;
    reg   [31:0] doubled;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        line[k] = (ptr[7:4] == k[3:0]);
      end
      for (k = 0; k < 16; k = k + 1) begin
        previous_line[k] = line[(k + 1) % 16];
      end
      for (k = 0; k < 16; k = k + 1) begin
        column[k] = window_parity(prefix[16*k +: 16], (k < ptr[3:0]) ? line : previous_line, lines);
      end
      doubled = {column, column};
      fold_history = doubled[{1'b0, ptr[3:0]} +: 16];
    end
  endfunction

  function [7:0] table_index;
    input [15:0] fold;
    input [7:0]  btb_index;
    input [11:0] tag12;
    input integer t;
    reg   [7:0]  mixed;
    reg   [7:0]  skew;
    integer m;
    begin
      mixed = tag12[7:0] ^ {tag12[11:8], tag12[11:8]};
      for (m = 0; m < 8; m = m + 1) begin
        skew[m] = mixed[(m + t) % 8];
      end
      table_index = btb_index ^ fold[7:0] ^ fold[15:8] ^ skew;
    end
  endfunction

  function [8:0] table_tag;
    input [15:0] fold;
    input [7:0]  btb_index;
    input [11:0] tag12;
    reg   [8:0]  reversed;
    integer m;
    begin
      for (m = 0; m < 9; m = m + 1) begin
        reversed[m] = fold[8-m];
      end
      table_tag = tag12[8:0] ^ {tag12[11:9], 6'd0} ^ {btb_index, 1'b0} ^ reversed ^ {2'b00, fold[15:9]};
    end
  endfunction

  // history buffer, one bit per queue pointer
  reg [255:0] history;
  wire [7:0] second_ptr = alloc_ptr + 8'd1;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      history <= 256'd0;
    end else if (flush_valid) begin
      history[redirect_ptr] <= redirect_taken;
    end else if (override_valid) begin
      history[override_ptr] <= override_taken;
    end else if (p1_advance) begin
      history[alloc_ptr] <= btb_taken;
      if (tat_pair) begin
        history[second_ptr] <= 1'b1;
      end
    end
  end

  // column prefixes, shared by both ports
  wire [255:0] prefix;

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : column
      wire [15:0] bits;
      genvar m;
      for (m = 0; m < 16; m = m + 1) begin : line
        assign bits[m] = history[16*m + c];
      end
      assign prefix[16*c +: 16] = prefix_parity(bits);
    end
  endgenerate

  // lookup and retire ports

  genvar t;
  generate
    for (t = 0; t < N; t = t + 1) begin : hash
      localparam integer LINES = history_lines(t, N);
      wire [15:0] look_fold = fold_history(prefix, alloc_ptr, LINES);
      wire [15:0] retire_fold = fold_history(prefix, rhash_ptr, LINES);
      assign look_index[8*t +: 8] = table_index(look_fold, p1_btb_index, p1_tag12, t);
      assign look_tag[9*t +: 9] = table_tag(look_fold, p1_btb_index, p1_tag12);
      assign rhash_index[8*t +: 8] = table_index(retire_fold, rhash_btb_index, rhash_tag12, t);
      assign rhash_tag[9*t +: 9] = table_tag(retire_fold, rhash_btb_index, rhash_tag12);
    end
  endgenerate

  // lookup hashes kept per pointer for the retire check
  reg [8*N-1:0] shadow_index [0:255];
  reg [9*N-1:0] shadow_tag [0:255];
  reg [255:0]   shadow_valid;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      shadow_valid <= 256'd0;
    end else if (p1_advance) begin
      shadow_valid[alloc_ptr] <= 1'b1;
      if (tat_pair) begin
        shadow_valid[second_ptr] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (p1_advance) begin
      shadow_index[alloc_ptr] <= look_index;
      shadow_tag[alloc_ptr] <= look_tag;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && rhash_valid && shadow_valid[rhash_ptr]) begin
      assert (rhash_index == shadow_index[rhash_ptr] && rhash_tag == shadow_tag[rhash_ptr])
        else $error("retire hash differs from lookup hash at pointer %0d", rhash_ptr);
    end
  end

endmodule
