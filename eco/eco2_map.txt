# release 1.5: the ring node's packet parser (expect_data, serve,
# serve_write, serve_addr[7:0]) leaves reset with ring_out_valid's register
#
# The parser's reset enters its next-state logic at eleven gate pins, each
# of which reaches one parser register and no other: in release 1.4 two take
# the ring reset leaf (true) and nine its inverse. Each moves to the ring's
# handshake reset of the same sense: u_ring_reset/_5_/Y drives ring_rst_hs,
# and the QN of its register u_ring_reset/rst_hs$_DFF_P_ is the inverse. No
# cell is added.
#
# lines: "pin INSTANCE/PIN REF" moves one input pin to the net on REF, a pin
# of release 1.4's layout

# expect_data and serve: the ring reset leaf, true
pin u_ring_node/_3237_/B u_ring_reset/_5_/Y
pin u_ring_node/_3240_/A u_ring_reset/_5_/Y

# serve_addr[6:0], serve_addr[7] and serve_write: its inverse
pin u_ring_node/_1915_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_1918_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_1921_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_1926_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_1931_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_1937_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_1943_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_3245_/C u_ring_reset/rst_hs$_DFF_P_/QN
pin u_ring_node/_3242_/C u_ring_reset/rst_hs$_DFF_P_/QN
