module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The proof takes the outputs of the empty free_word cells as free inputs in every cycle. The harness holds
  // kept_row at the tracked row, and a read of any other row returns a free word.
  logic [255:0] row_choice;
  logic [255:0] other_word;
  logic [7:0]   kept_row;
  logic [127:0] kept_word;
  logic         kept_write;

  free_word u_row (
    .value (row_choice)
  );

  free_word u_other (
    .value (other_word)
  );

  assign kept_row = row_choice[7:0];
  assign kept_write = ce_in && we_in && addr_in == kept_row;

  always_ff @(posedge clk) begin
    if (kept_write) begin
      kept_word <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (addr_in == kept_row) ? kept_word : other_word[127:0];
    end
  end

endmodule
