# Router settings for the timing repair of the ECO steps
# At the default effort, repair left the new decision logic about 30 ps short
# of its setup margin on placement estimates; the higher effort closed that
# with fewer new cells.
set_effort high
