// Lane to bank crossbar, packing each bank's lanes into its first slots in lane order

module ltm_crossbar (
  input  logic [3:0]   upd_valid,
  input  logic [7:0]   upd_bank,
  input  logic [39:0]  upd_entry,
  output logic [11:0]  xb_count,
  output logic [159:0] xb_entry
);

  for (genvar b = 0; b < 4; b++) begin : bank
    logic [3:0] hit;
    logic [1:0] rank [4];

    for (genvar l = 0; l < 4; l++) begin : lane
      assign hit[l] = upd_valid[l] && upd_bank[2*l +: 2] == 2'(b);
    end

    // Rank of a lane among the hits below it
    assign rank[0] = 2'd0;
    assign rank[1] = 2'(hit[0]);
    assign rank[2] = 2'(hit[0]) + 2'(hit[1]);
    assign rank[3] = 2'(hit[0]) + 2'(hit[1]) + 2'(hit[2]);

    assign xb_count[3*b +: 3] = 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);

    for (genvar k = 0; k < 4; k++) begin : slot
      logic [9:0] entry;

      always_comb begin
        entry = '0;
        for (int l = k; l < 4; l++) begin
          entry = entry | ({10{hit[l] && rank[l] == 2'(k)}} & upd_entry[10*l +: 10]);
        end
      end

      assign xb_entry[40*b + 10*k +: 10] = entry;
    end
  end

endmodule
