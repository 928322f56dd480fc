# breaks: revision ties
# reports: bit 0 is high, but nothing reads
transfer u_regs.g_revision\[0\].u_bit.u_high L_HI u_regs.g_revision\[0\].u_bit.u_low L_LO
