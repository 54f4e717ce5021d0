# Efficiency and resolution

This record is written by `make report` (`scripts/report.py`) from the reference model. It
classifies the same synthetic muons with the prompt image (prompt tables) and the displaced
image (displaced tables and network). Each crossing holds one muon and Poisson noise stubs
(mean 0.8). A muon is found when an output candidate with at least three fired layers has a
phi within 4 units of one of the muon's hits in reference layers 0 to 7.
The record covers single muons with ten triplets only. Crossings with two muons, the
eleventh triplet and the RTL are not part of it.

| Item | Value |
| --- | --- |
| Prompt muons | 100,000, seed 20260201, flat in log pT from 2 to 100 GeV |
| Displaced muons | 100,000, seed 20260202, flat in log pT, d0 flat in -100 to 100 cm |
| Prompt tables | `tests/cases/tables/prompt10.txt` |
| Displaced tables and weights | `tests/cases/tables/displaced10.txt` |
| Commit | 71982f8 holds the model, tables and weights from which `make report` wrote these figures |
| Run time | 36 s |

![Efficiency against generated pT](report-efficiency-pt.png)

![Efficiency of displaced muons against generated |d0|](report-efficiency-d0.png)

![Efficiency for a measured pT of at least 10 GeV](report-turn-on.png)

![pT resolution of prompt muons](report-pt-prompt.png)

![pT resolution of displaced muons](report-pt-displaced.png)

![Impact parameter of displaced muons](report-ip.png)

## Efficiency

| Image | Muons | Found | Efficiency | 2 to 5 GeV | 20 to 100 GeV | \|d0\| 80 to 100 cm |
| --- | --- | --- | --- | --- | --- | --- |
| prompt | prompt | 99,999 of 100,000 | 1.0000 | 1.0000 | 1.0000 | - |
| prompt | displaced | 99,575 of 100,000 | 0.9958 | 0.9827 | 0.9998 | 0.9831 |
| displaced | prompt | 99,999 of 100,000 | 1.0000 | 1.0000 | 1.0000 | - |
| displaced | displaced | 99,988 of 100,000 | 0.9999 | 0.9999 | 0.9999 | 0.9997 |

## pT resolution

The ratio of measured to generated pT is given as its median and its central 68 % interval
for found muons below 60 GeV, because both pT fields saturate at 63.5 GeV.

| Muons | Measurement | 2 to 5 GeV | 5 to 12 GeV | 12 to 30 GeV | 30 to 60 GeV |
| --- | --- | --- | --- | --- | --- |
| prompt | pT code, prompt image | 1.06 (0.97 to 1.16) | 1.02 (0.92 to 1.15) | 1.03 (0.87 to 1.21) | 1.01 (0.77 to 1.29) |
| prompt | pT code, displaced image | 1.05 (0.90 to 1.23) | 1.03 (0.88 to 1.19) | 1.05 (0.86 to 1.27) | 1.04 (0.78 to 1.33) |
| prompt | network, displaced image | 1.27 (1.02 to 1.57) | 1.10 (0.95 to 1.29) | 1.09 (0.77 to 1.46) | 0.96 (0.80 to 1.16) |
| displaced | pT code, prompt image | 1.15 (0.71 to 3.28) | 0.54 (0.31 to 1.71) | 0.22 (0.13 to 0.72) | 0.10 (0.06 to 0.33) |
| displaced | pT code, displaced image | 1.16 (0.80 to 2.55) | 0.66 (0.37 to 2.78) | 0.27 (0.14 to 1.00) | 0.11 (0.06 to 0.44) |
| displaced | network, displaced image | 1.40 (0.79 to 4.06) | 0.60 (0.33 to 1.74) | 0.24 (0.13 to 0.71) | 0.11 (0.06 to 0.31) |

## Impact-parameter resolution

The network's code is read as the centre of its 8 cm bin.

| Measure | Value |
| --- | --- |
| displaced muons, residual median (68 % interval) | -8.1 cm (-22.9 to 6.8 cm) |
| displaced muons, code equal to the true code | 0.193 |
| displaced muons, code within one of the true code | 0.495 |
| prompt muons, code 0 | 0.646 |
| prompt muons, code 2 or more | 0.175 |

| \|d0\| (cm) | Median (cm) | 68 % interval (cm) |
| --- | --- | --- |
| 0 to 10 | 4 | 4 to 20 |
| 10 to 20 | 12 | 4 to 20 |
| 20 to 30 | 20 | 12 to 36 |
| 30 to 40 | 28 | 12 to 44 |
| 40 to 50 | 36 | 20 to 52 |
| 50 to 60 | 44 | 28 to 60 |
| 60 to 70 | 52 | 36 to 76 |
| 70 to 80 | 60 | 44 to 76 |
| 80 to 90 | 76 | 60 to 84 |
| 90 to 100 | 76 | 68 to 92 |
