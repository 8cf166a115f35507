// register port of release 1.2: the core reset reaches the reg_clk flops through a reset
// synchronizer that it clears at once, so it changes issue and acknowledge_sync between edges

localparam string SPLIT_MAP = "1.2";

logic split_request_level_pre;
logic split_request_level_post;
logic split_reg_ack_pre;
logic split_reg_ack_post;
logic [40:0] split_bundle_pre;
logic [40:0] split_bundle_post;
logic [31:0] split_rdata_pre;
logic [31:0] split_rdata_post;

function automatic int split_elements(int point);
  return point == SPLIT_E1 ? 2 : 3;
endfunction

function automatic string split_element(int point, int index);
  if (point == SPLIT_E1) return index == 0 ? "request_level" : "bundle";
  return index == 0 ? "reg_ack" : index == 1 ? "request_level" : "rdata";
endfunction

function automatic bit split_armed(int point);
  if (point == SPLIT_E1) return dut.u_register_port.issue === 1'b1;
  return dut.u_register_port.complete === 1'b1;
endfunction

// the gates are modelled by their registers: the bundle takes the host's request with issue, and
// reg_rdata takes read_data with complete
function automatic void split_sample(int point);
  split_request_level_pre = dut.u_register_port.issue
                            || dut.u_register_port.request_level && !dut.u_register_port.acknowledge_sync;
  split_reg_ack_pre = dut.u_register_port.complete
                      || dut.u_register_port.reg_ack
                         && (dut.u_register_port.request_seen || dut.u_register_port.acknowledge_sync);
  split_bundle_pre = dut.u_register_port.issue
                     ? {dut.u_register_port.reg_write, dut.u_register_port.reg_addr, dut.u_register_port.reg_wdata}
                     : {dut.u_register_port.access_write, dut.u_register_port.access_address,
                        dut.u_register_port.access_write_data};
  split_rdata_pre = dut.u_register_port.complete ? dut.u_register_port.read_data : dut.u_register_port.reg_rdata;
endfunction

task automatic split_deposit(int point, int unsigned subset);
  split_request_level_post = dut.u_register_port.request_level;
  split_reg_ack_post = dut.u_register_port.reg_ack;
  split_bundle_post = {dut.u_register_port.access_write, dut.u_register_port.access_address,
                       dut.u_register_port.access_write_data};
  split_rdata_post = dut.u_register_port.reg_rdata;
  if (point == SPLIT_E1) begin
    if (subset[0]) force dut.u_register_port.request_level = split_request_level_pre;
    if (subset[1]) begin
      force dut.u_register_port.access_write = split_bundle_pre[40];
      force dut.u_register_port.access_address = split_bundle_pre[39:32];
      force dut.u_register_port.access_write_data = split_bundle_pre[31:0];
    end
  end else begin
    if (subset[0]) force dut.u_register_port.reg_ack = split_reg_ack_pre;
    if (subset[1]) force dut.u_register_port.request_level = split_request_level_pre;
    if (subset[2]) force dut.u_register_port.reg_rdata = split_rdata_pre;
  end
  #0.5;
  release dut.u_register_port.request_level;
  release dut.u_register_port.access_write;
  release dut.u_register_port.access_address;
  release dut.u_register_port.access_write_data;
  release dut.u_register_port.reg_ack;
  release dut.u_register_port.reg_rdata;
endtask

function automatic string split_values(int point);
  if (point == SPLIT_E1)
    return $sformatf("request_level %b/%b, bundle %h/%h (pre/post)", split_request_level_pre,
                     split_request_level_post, split_bundle_pre, split_bundle_post);
  return $sformatf("reg_ack %b/%b, request_level %b/%b, rdata %h/%h (pre/post)", split_reg_ack_pre,
                   split_reg_ack_post, split_request_level_pre, split_request_level_post, split_rdata_pre,
                   split_rdata_post);
endfunction
