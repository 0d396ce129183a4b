SRAM pins
=========

In run street sign-off found 14 SRAM DOUT pins over their 64 fF limit (worst ``u_bank_a1`` A_DOUT[11],
80.9 fF) and 12 SRAM input pins over their 0.60 ns slew limit (worst B_DIN[4], 0.88 ns, and BIST REN,
WEN and MEN up to 0.79 ns). The placer had left the read data and BIST capture registers of one bank
up to 300 um from their DOUT pins, and the write data registers up to 700 um from their DIN pins,
because the pins of one macro spread over 700 um. Each BIST input register drove the same pin of four
macros through one buffer per street. The ECO stage repaired setup by sizing only, so any late change
could reopen the class.

Fix
---

Before global placement, the placement stage now finds by query the register that captures each
DOUT pin and the driver of each address, data, mask, enable and BIST pin, and places it at its pin,
in the rows just outside the 40 um keep-out, packed by pin position along the bank. The cells stay
locked while the placer spreads the rest and are then released to legalization and repair. A net that
reaches several banks, as every BIST input does, gets one ``sg13g2_buf_4`` for each bank beside that
bank's pins (``bank_buffer_*``). The ECO stage now runs ``repair_design`` on the routed database
before its timing repair, on sign-off's parasitics::

    sram pin cells: 3176, of them bank buffers: 1160

At placement no pin was over a limit (run trunk, placement stage). At global route the flow, with its
own 1.0 ns transition limit for signal nets, read 74 pins over, none of them a macro input pin; the
worst were long scan and BIST nets in ``u_mbist`` and ``u_bank_b2`` (2.59 ns), which the ECO stage
repairs.

Sign-off's electrical check on the final database of run trunk (slow corner, mode ``func``, from its
``max_slew.rpt`` and ``max_capacitance.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - street
     - trunk
   * - SRAM DOUT pins over 64 fF
     - 14 (worst 80.9 fF)
     - 0
   * - SRAM input pins over 0.60 ns
     - 12 (worst B_DIN[4], 0.88 ns, BIST enables up to 0.79 ns)
     - 15, all of them enables, worst ``u_bank_b0`` A_BIST_WEN 0.905 ns
   * - SRAM data, address and mask pins over 0.60 ns
     - at least 1
     - 0
   * - Other pins over their slew limit
     - 0
     - 3, up to 2.576 ns against 2.507 ns (``u_mbist``, a scan net in ``u_bank_b0``)
   * - Pins over their capacitance limit
     - 14 (the DOUT pins above)
     - 4 outputs, worst ``u_bank_b0/bist_b_dout[30]`` Q at 399.5 fF against 300 fF

The DOUT capacitance and the slew at the data, address and mask pins are closed. Nine BIST enables
(WEN, MEN, REN) and six functional enables (A_MEN and A_REN of banks a0, b0 and b1) are still over
their limit. Each of these nets fans out from one register to both ports or to the bank buffers, and
the placement of the pin cells put its driver at the pin that came first along the bank, not at the
centre of its loads. The two capacitance misses on ``bist_*_dout`` outputs are scan nets: the chain,
stitched by location after the pin cells were fixed, joins registers held at pins up to 700 um apart
along one bank, with an ``sg13g2_sdfrbpq_1`` output driving the whole wire. The ECO stage repairs slew
and capacitance, but on placement parasitics it saw 3 slew violations where sign-off's parasitics had
shown 215 before its repair (run trunk-eco-3), so it left these. Neither the stitch order nor the
enable drivers were changed.
