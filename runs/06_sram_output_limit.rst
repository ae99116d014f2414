SRAM output limit
=================

The SRAM's Liberty states the data outputs' capacitance limit as 6.4e-14 under a unit of
picofarads, so the flow reads it as no load at all and repair puts a buffer on each of the
512 data outputs. Sign-off's electrical check passes either way. This run tried run-time
copies of the SRAM views with the limit stated as 0.064 pF, on the layout of
`sign-off with the crossings listed <05_signoff_with_crossings.rst>`_ (RTL eb6671f), to
see whether the buffers cost the read path time, as they appeared to.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slack, electrical and clocks only)
     - kit views, buffers on the outputs
     - run-time copies, no buffers
   * - setup WNS, slow corner (ns)
     - +0.749
     - +0.675
   * - worst setup path
     - bank 2 south SRAM to ``center_south[9]``
     - bank 2 south SRAM to ``center_south[26]``
   * - hold WNS, fast corner (ns)
     - +0.043
     - +0.040
   * - electrical
     - pass
     - pass

Without the buffers each data output drives its three capture registers (forward, back and
center) over a longer wire, and the read path lost 74 ps. The buffer next to the pin is
worth keeping, so the flow stays with the kit's views. Only slack, electrical and clocks were
run on the trial layout, in a scratch copy of the project.
