# Cells added by repair and legalization get their supply pins here, so that
# the placed database already passes the supply check.
global_connect
