# deliberate scratch change, not for release: ID[15:8] from 0x01 to 0x03, bit 1 moved from its TIELO to the
# TIEHI beside it (the revision flip of the release 1.3 rehearsal); judged with --only layout,decks,frozen
connect u_csr.u_revision.g_bit\[1\].g_low.u_high H pin:u_csr.u_revision.g_bit\[1\].g_low.u_low/L
disconnect u_csr.u_revision.g_bit\[1\].g_low.u_low L
