Patches of the smaller-outline derivative
=========================================

The derivative ``imphal_cfi_dense`` is built from the frozen RTL, bench and
models with the patches of this folder applied, in this order:

#. ``rtl.patch``: the metal-only change's RTL (``ID`` reads ``0x43464902``,
   ``TILES_DROPPED`` stops at 65,535), a copy of ``eco/metal/rtl.patch`` as
   it stood for run 23.
#. ``bench.patch``: the bench of that change, a copy of
   ``eco/metal/bench.patch`` as it stood for run 23.

They are copies, not references, so that a later metal-only change on the
spare-cell revision, which would edit ``eco/metal/``, cannot change the
derivative. ``make dense-source`` applies them to a copy in
``build/imphal_cfi_dense/src``.
