Bump feed points
================

``scripts/bump_sources.tcl`` turns the package bump model of the integration notes into the
``[power]`` sources of ``signoff/hemipode_vdc.toml``. Run on the floorplan database of r11
(``BUMP_DB=.../2_floorplan.odb openroad -exit -no_init -no_splash scripts/bump_sources.tcl``),
it found 45 feed points on the M9 straps: each 16 um pad covers one or two straps of its net,
because the straps of each net are 12 um apart.

On the synthesized database, which has no supply grid, it stopped as it should:

.. code-block:: text

   bump_sources: no net VDD

(exit status 1). No IR drop has been computed with these sources yet, since nothing is routed.
