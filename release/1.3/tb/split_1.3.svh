// register port of release 1.3: the core reset enters reg_clk as data, so only the first flops of
// the two synchronizers sample a net that it changes between edges, at every edge

localparam string SPLIT_MAP = "1.3";

logic split_ready_pre;
logic split_ready_post;
logic split_acknowledge_pre;
logic split_acknowledge_post;

function automatic int split_elements(int point);
  return 2;
endfunction

function automatic string split_element(int point, int index);
  return index == 0 ? "u_core_ready_sync.meta" : "u_acknowledge_sync.meta";
endfunction

function automatic bit split_armed(int point);
  if (point == SPLIT_E1) return dut.u_register_port.issue === 1'b1;
  return dut.u_register_port.complete === 1'b1;
endfunction

function automatic void split_sample(int point);
  split_ready_pre = dut.u_register_port.core_rst_n;
  split_acknowledge_pre = dut.u_register_port.acknowledge_level;
endfunction

task automatic split_deposit(int point, int unsigned subset);
  split_ready_post = dut.u_register_port.u_core_ready_sync.meta;
  split_acknowledge_post = dut.u_register_port.u_acknowledge_sync.meta;
  if (subset[0]) force dut.u_register_port.u_core_ready_sync.meta = split_ready_pre;
  if (subset[1]) force dut.u_register_port.u_acknowledge_sync.meta = split_acknowledge_pre;
  #0.5;
  release dut.u_register_port.u_core_ready_sync.meta;
  release dut.u_register_port.u_acknowledge_sync.meta;
endtask

function automatic string split_values(int point);
  return $sformatf("u_core_ready_sync.meta %b/%b, u_acknowledge_sync.meta %b/%b (pre/post)", split_ready_pre,
                   split_ready_post, split_acknowledge_pre, split_acknowledge_post);
endfunction
