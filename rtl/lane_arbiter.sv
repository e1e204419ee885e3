// Counter bank arbiter: all or none of a walker's updates, older segment first
module lane_arbiter #(
  parameter int WALKERS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [WALKERS-1:0]      request,
  input  logic [WALKERS-1:0][3:0] banks,
  input  logic [WALKERS-1:0]      take,
  output logic [WALKERS-1:0]      grant
);

  localparam int RANK_BITS = (WALKERS > 1) ? $clog2(WALKERS) : 1;

  // Age ranks, 0 for the oldest segment
  // A walker that takes a segment moves to the last rank.
  logic [WALKERS-1:0][RANK_BITS-1:0] rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WALKERS; w++) begin
        rank[w] <= RANK_BITS'(w);
      end
    end else begin
      for (int t = 0; t < WALKERS; t++) begin
        if (take[t]) begin
          for (int w = 0; w < WALKERS; w++) begin
            if (w == t) begin
              rank[w] <= RANK_BITS'(WALKERS - 1);
            end else if (rank[w] > rank[t]) begin
              rank[w] <= rank[w] - 1'b1;
            end
          end
        end
      end
    end
  end

  // A walker waits while an older walker asks for one of its banks
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      grant[w] = request[w];
      for (int v = 0; v < WALKERS; v++) begin
        if (v != w && request[v] && rank[v] < rank[w] && (banks[v] & banks[w]) != 4'd0) begin
          grant[w] = 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Checks judge only the cycles after this lane's own reset, since before it the state is unknown
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  one_take : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(take));
`endif

endmodule
