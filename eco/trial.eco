# statements, one a line:
#   gate NAME KIND [spare INSTANCE] [skip CLUSTERS]
#   register NAME [spare INSTANCE] [skip CLUSTERS]
#   connect NAME PIN NET
#   output NAME PIN NEW_NET
#   move NEW_NET INSTANCE/PIN...
#   data NAME NET | data NAME like INSTANCE
#   clock NAME gate INSTANCE | clock NAME net NET | clock NAME like INSTANCE
#   enable NAME NET
#   reset NAME NET low|high
#   scan_enable NAME like INSTANCE | scan_enable NAME net NET | scan_enable NAME nearest
#   chain NAME after INSTANCE

# The AND4 that drives this net stands 18 um from its loads. A buffer from
# the second nearest cluster takes five of its ten load pins, so that the
# new wires are long enough to count.
gate split buf4 skip 1
connect split A _027065_
output split Y trial_split
move trial_split _116207_/A2 _116207_/A3 _116205_/A2 _116205_/A3 _109508_/B2

# scale_s[11][4] drives nine load pins and the next stage of its chain. Its
# clone takes five of those pins, from the same D behind the same inferred
# clock gate, and follows it in the chain.
register clone
data clone like u_steer.scale_s\[11\]\[4\]$_DFFE_PP_
clock clone gate clockgate$_99
scan_enable clone like u_steer.scale_s\[11\]\[4\]$_DFFE_PP_
chain clone after u_steer.scale_s\[11\]\[4\]$_DFFE_PP_
output clone QN trial_clone
move trial_clone _078305_/B _078304_/B1 _078304_/B2 _078301_/A1 _078300_/A2
