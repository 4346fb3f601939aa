interface bwm_tb_if;
  logic clk;
  logic axi_aclk;
  logic [bwm_pkg::SUBLINKS-1:0] link_up;
  longint cycle;
  bit rst_req;
  bit axi_rst_req;
  logic irq;
  logic bvalid;
  logic rvalid;
endinterface
