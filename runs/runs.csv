run,stage,lags,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth-lags4-tree,synthesis,4,110999,33894.3,-148.1,-115510.2,,,,synth-lags4.rst
synth-lags4-ideal,synthesis,4,106085,33482.2,-154.1,-368105.9,,,,synth-lags4.rst
synth-lags4-priced,synthesis,4,114020,34164.3,-143.0,-226669.5,,,,synth-lags4.rst
synth-lags4,synthesis,4,115036,34301.7,-137.9,-195843.5,,,,synth-lags4.rst
synth-lags2,synthesis,2,74673,29135.9,-166.7,-186420.4,,,,synth-lags4.rst
synth-lags3,synthesis,3,98319,32093.1,-132.2,-185873.7,,,,synth-lags4.rst
synth-lags5,synthesis,5,134720,36771.5,-263.2,-310115.8,,,,synth-lags4.rst
synth-lags4-rerun,synthesis,4,112633,34057.8,-167.5,-255245.8,,,,synth-lags4.rst
