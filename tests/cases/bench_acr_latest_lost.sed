# The acknowledge takes the source value of its own clock, so a value that
# arrives while a transfer is in flight is taken as sent and never crosses
s/^      acked <= held;$/      acked <= src_data;/
