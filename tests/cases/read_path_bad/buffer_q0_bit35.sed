# Put a buffer between A_DOUT[35] of the u_q0 macro and its capture flop
/^ *wire \\u_core\.u_q0\.macro_dout\[35\] ;/a\
 wire read_path_bad_net;\
 sg13g2_buf_1 read_path_bad_buffer (.A(\\u_core.u_q0.macro_dout[35] ),\
    .X(read_path_bad_net));
s/^\( *\.D(\)\\u_core\.u_q0\.macro_dout\[35\] )/\1read_path_bad_net)/
