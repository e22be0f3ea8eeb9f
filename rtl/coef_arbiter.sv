module coef_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pred_req,
  input  logic [1:0]       pred_axis,
  input  logic [7:0]       pred_addr,
  output logic [63:0]      pred_rdata,

  input  logic             est_req,
  input  logic [1:0]       est_axis,
  input  logic             est_we,
  input  logic [7:0]       est_addr,
  input  logic [63:0]      est_wdata,
  output logic             est_gnt,
  output logic [63:0]      est_rdata,
  output logic             est_rvalid,

  input  logic             cu_req,
  input  logic [1:0]       cu_axis,
  input  logic             cu_we,
  input  logic [7:0]       cu_addr,
  input  logic [63:0]      cu_wdata,
  output logic             cu_gnt,
  output logic [63:0]      cu_rdata,
  output logic             cu_rvalid,

  input  logic             host_req,
  input  logic [1:0]       host_axis,
  input  logic             host_we,
  input  logic [7:0]       host_addr,
  input  logic [63:0]      host_wdata,
  output logic             host_gnt,
  output logic [63:0]      host_rdata,
  output logic             host_rvalid,

  output logic [3:0]       ram_req,
  output logic [3:0]       ram_we,
  output logic [3:0][7:0]  ram_addr,
  output logic [3:0][63:0] ram_wdata,
  input  logic [3:0][63:0] ram_rdata
);

  logic [3:0]  pred_on;
  logic [3:0]  access_on;
  logic        access_we;
  logic [1:0]  access_axis;
  logic [7:0]  access_addr;
  logic [63:0] access_wdata;
  logic [63:0] access_rdata;

  logic [2:0]      est_valid_pipe;
  logic [2:0]      cu_valid_pipe;
  logic [2:0]      host_valid_pipe;
  logic [2:0][1:0] pred_axis_pipe;
  logic [2:0][1:0] access_axis_pipe;

  // the predictor reads its own SRAM every cycle it asks; estimator,
  // coefficient update and host share one access per cycle in that order,
  // so one write bus and one return bus serve all four SRAMs
  for (genvar a = 0; a < 4; a++) begin : g_pred
    assign pred_on[a] = pred_req && pred_axis == 2'(a);
  end

  assign est_gnt = est_req && !pred_on[est_axis];
  assign cu_gnt = cu_req && !pred_on[cu_axis] && !est_gnt;
  assign host_gnt = host_req && !pred_on[host_axis] && !est_gnt && !cu_gnt;

  always_comb begin
    if (est_gnt) begin
      access_we = est_we;
      access_axis = est_axis;
      access_addr = est_addr;
      access_wdata = est_wdata;
    end else if (cu_gnt) begin
      access_we = cu_we;
      access_axis = cu_axis;
      access_addr = cu_addr;
      access_wdata = cu_wdata;
    end else begin
      access_we = host_we;
      access_axis = host_axis;
      access_addr = host_addr;
      access_wdata = host_wdata;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_ram
    assign access_on[a] = (est_gnt || cu_gnt || host_gnt) && access_axis == 2'(a);
    assign ram_req[a] = pred_on[a] || access_on[a];
    assign ram_we[a] = access_on[a] && access_we;
    assign ram_addr[a] = pred_on[a] ? pred_addr : access_addr;
    assign ram_wdata[a] = access_wdata;
  end

  // read returns, three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid_pipe <= '0;
      cu_valid_pipe <= '0;
      host_valid_pipe <= '0;
    end else begin
      est_valid_pipe <= {est_valid_pipe[1:0], est_gnt && !est_we};
      cu_valid_pipe <= {cu_valid_pipe[1:0], cu_gnt && !cu_we};
      host_valid_pipe <= {host_valid_pipe[1:0], host_gnt && !host_we};
    end
  end

  always_ff @(posedge clk) begin
    pred_axis_pipe <= {pred_axis_pipe[1:0], pred_axis};
    access_axis_pipe <= {access_axis_pipe[1:0], access_axis};
  end

  assign pred_rdata = ram_rdata[pred_axis_pipe[2]];
  assign access_rdata = ram_rdata[access_axis_pipe[2]];

  assign est_rvalid = est_valid_pipe[2];
  assign cu_rvalid = cu_valid_pipe[2];
  assign host_rvalid = host_valid_pipe[2];
  assign est_rdata = access_rdata;
  assign cu_rdata = access_rdata;
  assign host_rdata = access_rdata;

endmodule
