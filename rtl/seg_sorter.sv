// Segment sorter: writes list entries and keeps the bucket heads.
module seg_sorter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         intake_start,

    // FROM SETUP
    input  logic         stroke_valid,
    output logic         stroke_ready,
    input  logic [111:0] stroke_entry,
    input  logic [5:0]   stroke_bucket,

    // LIST WRITE
    output logic         list_wr_en,
    output logic [8:0]   list_wr_addr,
    output logic [111:0] list_wr_entry,
    output logic [9:0]   list_wr_next,

    // HEADS FOR DISPATCH
    input  logic [5:0]   head_rd_bucket,
    output logic [9:0]   head_rd_ptr,
    input  logic         head_wr_en,
    input  logic [5:0]   head_wr_bucket,
    input  logic [9:0]   head_wr_ptr,

    output logic         sorter_idle
);

  // BUCKET HEADS
  // Only the end flag is reset and cleared. The index bits of an ended bucket are stale,
  // so the read port shows them as zero.
  logic [63:0] head_end;
  logic [8:0]  head_index [64];
  logic [8:0]  entry_index;
  logic        accept;
  logic [5:0]  read_bucket;
  logic [9:0]  bucket_head;
  logic        write_head;
  logic [5:0]  write_bucket;
  logic [9:0]  write_ptr;

  assign stroke_ready = 1'b1;
  assign accept       = stroke_valid;

  // One read port serves both, since setup offers strokes only in intake.
  assign read_bucket = stroke_valid ? stroke_bucket : head_rd_bucket;
  assign bucket_head = {head_end[read_bucket], head_index[read_bucket] & {9{~head_end[read_bucket]}}};
  assign head_rd_ptr = bucket_head;

  // The sorter writes heads in intake and dispatch in render, so they share one write port.
  assign write_head   = head_wr_en | accept;
  assign write_bucket = head_wr_en ? head_wr_bucket : stroke_bucket;
  assign write_ptr    = head_wr_en ? head_wr_ptr : {1'b0, entry_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_end <= '1;
    end else if (intake_start) begin
      head_end <= '1;
    end else if (write_head) begin
      head_end[write_bucket] <= write_ptr[9];
    end
  end

  always_ff @(posedge clk) begin
    if (write_head) begin
      head_index[write_bucket] <= write_ptr[8:0];
    end
  end

  // ENTRY INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= '0;
    end else if (intake_start) begin
      entry_index <= '0;
    end else if (accept) begin
      entry_index <= entry_index + 9'd1;
    end
  end

  // LIST WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_wr_en <= 1'b0;
    end else begin
      list_wr_en <= accept;
    end
  end

  // Write data loads every cycle and counts only under list_wr_en.
  always_ff @(posedge clk) begin
    list_wr_addr  <= entry_index;
    list_wr_entry <= stroke_entry;
    list_wr_next  <= bucket_head;
  end

  assign sorter_idle = ~list_wr_en;

  // Setup holds strokes back outside intake, and dispatch owns the heads in render.
  assert property (@(posedge clk) disable iff (!rst_n) !(intake_start && stroke_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(head_wr_en && stroke_valid));

endmodule
