# where each port of the delta connects in the start database: q (a register's output), port (the
# logic side of an input port), d (the net that drove a register's data pin), d_pin (that pin,
# which the delta now drives); %b is the port's bit
set delta_sources {
    read_data     {q      u_vector_bank1.read_data[%b]}
    shift         {q      u_output_stage.shift[%b]}
    returning     {q      u_output_stage.returning[1]}
    send_done     {q      u_output_stage.send_done}
    send_last     {q      u_slot_seq.send_last}
    access        {q      u_bridge_core.access}
    reg_addr      {q      u_bridge_core.reg_addr[%b]}
    ack_rdata_d   {d      u_bridge_core.ack_rdata[%b]}
    ack_rdata_new {d_pin  u_bridge_core.ack_rdata[%b]}
    state         {q      u_ahb_slave.state[%b]}
    local_status  {q      u_ahb_slave.local_status}
    core_ready    {q      u_clock_reset.u_core_ready_sync.stage2}
    hsel          {port   hsel}
    hready        {port   hready}
    htrans        {port   htrans[1]}
    haddr         {port   haddr[%b]}
    hsize         {port   hsize[%b]}
    state_d       {d      u_ahb_slave.state[2]}
    state_new     {d_pin  u_ahb_slave.state[2]}
    hresp_d       {d      u_ahb_slave.hresp}
    hresp_new     {d_pin  u_ahb_slave.hresp}
    hrdata_d      {d      u_ahb_slave.hrdata[%b]}
    hrdata_new    {d_pin  u_ahb_slave.hrdata[%b]}
}

# the kit's fanout limit, and the buffer that serves a net at it
set max_fanout 8
set delta_buffer sg13g2_buf_2
# a register on the core reset, whose tree the new registers join, and how far a new register
# reaches for a shallow net of that tree
set reset_reference u_output_stage.returning[1]
set reset_reach 150.0
