# Scheduled register-file clocks, as offsets from the mean latency of the top's flops at SS.
# The read clocks run early, which gives the read-modify-write loop the slack that the read
# address has to spare, and the write clocks stay balanced.
set schedule {*/rclk -60.0 */wclk 0.0}
