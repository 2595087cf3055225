# Lane ECO settings

# Add to the setup margin how much earlier than the mean of the lane's registers the port budgets'
# reference register is clocked at the slow corner. In lane-c14 the ECO took a reference at
# 2.586 ns against a mean of 2.666 ns, and sign-off read every input path about 0.08 ns worse than
# the ECO (fd_eop into cr_last: +0.060 ns here, -0.022 ns there; cf_addr[11]: +0.10 and +0.013),
# while register-to-register paths agreed within 5 ps.
set eco_setup_lag_corner slow

# Make hold delay cells plain buffers up to a setup slack of 0.2 ns, because the hold slack that the
# clock tree stage's estimates left through them is spare: fd_eop's delay cell in lane-c14 carried
# 0.56 ns of hold slack on a path that missed setup at sign-off.
set eco_demote_setup_margin 0.2
