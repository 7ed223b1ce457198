// ----------------------------------------------------------------------
// trace_bind.sv
// Attaches the port recorder to the block
// ----------------------------------------------------------------------

bind sova port_trace u_port_trace (.*);
