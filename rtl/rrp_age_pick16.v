// Oldest of sixteen aged candidates in one round, comparing every pair, ties to the lower index
module rrp_age_pick16 (
  input [15:0] valid,
  input [127:0] age,
  output [15:0] pick,
  output any
);

  // at_least[16*i+j]: candidate i is at least as old as candidate j
  reg [255:0] at_least;
  reg [15:0] wins;
  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      for (j = 0; j < 16; j = j + 1) begin
        if (j > i) begin
          at_least[16*i+j] = age[8*i +: 8] >= age[8*j +: 8];
        end
        else if (j < i) begin
          at_least[16*i+j] = ~at_least[16*j+i];
        end
        else begin
          at_least[16*i+j] = 1'b1;
        end
      end
    end
    for (i = 0; i < 16; i = i + 1) begin
      wins[i] = valid[i];
      for (j = 0; j < 16; j = j + 1) begin
        if (j != i) begin
          wins[i] = wins[i] & (~valid[j] | at_least[16*i+j]);
        end
      end
    end
  end

  assign pick = wins;
  assign any = |valid;

endmodule
