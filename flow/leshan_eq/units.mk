# the top's own RTL; eq_engine comes from its abstract's Liberty
TOP_UNITS = eq_pkg eq_sync eq_clock_gate eq_rst_sync eq_dist eq_coll eq_adapt eq_csr \
            eq_ring_node eq_ring_bridge eq_dft_ctrl eq_revision leshan_eq
