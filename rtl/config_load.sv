// Configuration copy into one destination domain.
// A write marks the held registers dirty. While no copy is crossing, hclk takes them into stable and
// flips request, and the destination copies stable on the load pulse that the synchronized flip
// gives. Its seen value comes back through a synchronizer as the acknowledge, and stable stays put
// until then, so every copy is of one whole set of held values.
module config_load #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             write,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] stable,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             load
);

  logic dirty;
  logic request;
  logic acknowledge;
  logic send;
  logic request_synced;
  logic seen;

  // Stable word, hclk
  // The held registers change on the write's own edge, so they are taken a cycle later at the
  // earliest. A write on the edge that takes them leaves the word dirty for the next copy.
  assign send = dirty && (request == acknowledge);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dirty <= 1'b0;
    end else begin
      dirty <= write || (dirty && !send);
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      stable <= RESET_VALUE;
    end else if (send) begin
      stable <= held;
    end
  end

  // Request and acknowledge
  // The destination's reset clears the request and sets the acknowledge's synchronizer, so hclk
  // holds stable from the reset until the destination has taken its reload and that has come back.
  // Neither flop can change on the hclk edge at which that reset lets go. A register reset alone
  // leaves the handshake as it is, so the destination sees no change and keeps its copy.
  always_ff @(posedge hclk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(dst_rst_n),
    .d    (seen),
    .q    (acknowledge)
  );

  // Destination side
  // seen leaves reset unequal to the cleared request, which gives the reload in the first cycle.
  sync_bit u_request_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      seen <= 1'b1;
    end else begin
      seen <= request_synced;
    end
  end

  assign load = request_synced != seen;

endmodule
