# Cells kept out, for synthesis, the sizer, the timing engine and the tree
# builder alike
#
# Every cell of fractional drive is barred (xp33 to xp75, x1p5 and the
# clock gates and clock inverters of x2p67 to x9p33), but for the hold
# buffers HB1xp67 to HB4xp67. Per area these give 1.1 to 1.75 times the
# delay of BUFx2 and BUFx4 at the fast corner, so hold repair takes them.
# The timing engine matches only '*' in these names, not bracket classes, so
# the fractional cells are named by their first letters, which leave out the
# hold buffers. Filler cells are not logic and stay allowed.
FRACTIONAL_CELLS = A*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* HAxp5_ASAP7* *x1p*_ASAP7* CKINVDCx*p*_ASAP7* ICGx*p*DC_ASAP7*

# Flops and latches without a scan twin
SEQUENTIAL_CELLS = DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*

# SLVT for flops, clock gates and hold buffers
# Synthesis reads no SLVT sequential library, so only the layout takes these.
SLVT_CELLS = DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_SL HB*_ASAP7_75t_SL
