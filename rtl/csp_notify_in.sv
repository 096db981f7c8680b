// Notification port register with a skid entry behind a registered ready.
module csp_notify_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ntf_valid,
  output logic        ntf_ready,
  input  logic [31:0] ntf_data,

  output logic        note_valid,
  input  logic        note_ready,
  output logic [8:0]  note_slot,
  output logic [15:0] note_shader
);

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // The spare bits of the notification word are not kept.
  logic        take;
  logic        out_load;
  logic        skid_valid;
  logic [24:0] skid_data;
  logic [24:0] port_data;

  assign take     = ntf_valid && ntf_ready;
  assign out_load = !note_valid || note_ready;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      note_valid <= 1'b0;
      skid_valid <= 1'b0;
      ntf_ready  <= 1'b0;
    end else begin
      if (out_load) begin
        note_valid <= skid_valid || take;
        skid_valid <= skid_valid && take;
        ntf_ready  <= !(skid_valid && take);
      end else begin
        skid_valid <= skid_valid || take;
        ntf_ready  <= !(skid_valid || take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      port_data <= skid_valid ? skid_data : ntf_data[24:0];
    end
    if (take && (skid_valid || !out_load)) begin
      skid_data <= ntf_data[24:0];
    end
  end

  assign note_slot   = port_data[8:0];
  assign note_shader = port_data[24:9];

endmodule
