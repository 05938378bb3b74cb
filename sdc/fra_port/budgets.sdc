# Port budgets of the partition, {min max} in ns from the mean clock arrival at its registers
# One set serves all four placements, so each class is set for the placement where the top's
# side is longest (maximum) or shortest (minimum). make budget-check measures the top's side
# against these numbers.

array set port_class {
  ahb_in      {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hburst* ahb_hready}
  ahb_out     {ahb_hrdata* ahb_hreadyout ahb_hresp}
  fill_in     {fill_*}
  request_out {req_demand_valid req_demand_line* req_prefetch_valid req_prefetch_line*}
  ack_in      {req_demand_ack req_prefetch_ack}
  control_in  {ctl_invalidate ctl_sector* ctl_cache_enable ctl_prefetch_enable}
  reset_in    {rst_n}
  done_out    {ctl_done}
  test_in     {scan_in* scan_en test_mode mbist_en}
  test_out    {scan_out* mbist_done mbist_pass*}
}

array set port_budget {
  ahb_in      {-0.15 3.75}
  ahb_out     {0.0 3.6}
  fill_in     {-0.1 3.1}
  request_out {0.0 6.2}
  ack_in      {-0.1 3.3}
  control_in  {-0.15 3.95}
  reset_in    {0.0 3.5}
  done_out    {0.0 3.4}
  test_in     {0.0 5.6}
  test_out    {0.0 6.2}
}
