// Read-data queue of one buffer stream, with credits for the words in flight.
module bdu_read_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        issue,
  output logic        allow,

  input  logic        write_valid,
  input  logic [63:0] write_data,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,

  input  logic        test_en
);

  localparam int INDEX = $clog2(DEPTH);

  // CREDITS
  // Words issued and not yet taken, so the queue always has room for the words in flight
  logic [INDEX:0] owed;
  logic           take;

  assign take = rd_valid & rd_ready;
  assign allow = owed != (INDEX + 1)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (clear) begin
      owed <= '0;
    end else begin
      owed <= owed + (INDEX + 1)'(issue) - (INDEX + 1)'(take);
    end
  end

  // POINTERS
  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [INDEX:0]   count;
  logic             push;

  assign push = write_valid & !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (take) begin
        head <= head + 1'b1;
      end
      count <= count + (INDEX + 1)'(push) - (INDEX + 1)'(take);
    end
  end

  // ENTRIES
  logic [63:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    bdu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && tail == INDEX'(i)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // OUTPUT
  assign rd_valid = count != '0 && !clear;
  assign rd_data = rd_valid ? entry[head] : '0;

endmodule
