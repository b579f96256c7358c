<!DOCTYPE html>
<html xmlns="http://www.w3.org/1999/xhtml" xml:lang="en" lang="en">
<head>
<meta charset="utf-8" />
<meta name="viewport" content="width=device-width, initial-scale=1" />
<meta name="generator" content="Docutils 0.19: https://docutils.sourceforge.io/" />
<title>Galaxite-PFP design review</title>
<style type="text/css">

/* Minimal style sheet for the HTML output of Docutils.                    */
/*                                                                         */
/* :Author: Günter Milde, based on html4css1.css by David Goodger          */
/* :Id: $Id: minimal.css 9079 2022-06-19 14:00:56Z milde $                                                               */
/* :Copyright: © 2015, 2021 Günter Milde.                                  */
/* :License: Released under the terms of the `2-Clause BSD license`_,      */
/*    in short:                                                            */
/*                                                                         */
/*    Copying and distribution of this file, with or without modification, */
/*    are permitted in any medium without royalty provided the copyright   */
/*    notice and this notice are preserved.                                */
/*                                                                         */
/*    This file is offered as-is, without any warranty.                    */
/*                                                                         */
/* .. _2-Clause BSD license: http://www.spdx.org/licenses/BSD-2-Clause     */

/* This CSS3 stylesheet defines rules for Docutils elements without        */
/* HTML equivalent. It is required to make the document semantics visible. */
/*                                                                         */
/* .. _validates: http://jigsaw.w3.org/css-validator/validator$link        */

/* titles */
p.topic-title,
p.admonition-title,
p.system-message-title {
  font-weight: bold;
}
p.sidebar-title,
p.rubric {
  font-weight: bold;
  font-size: larger;
}
p.rubric {
  color: maroon;
}
p.subtitle,
p.section-subtitle,
p.sidebar-subtitle {
  font-weight: bold;
  margin-top: -0.5em;
}
h1 + p.subtitle {
  font-size: 1.6em;
}
a.toc-backref {
  color: inherit;
  text-decoration: none;
}

/* Warnings, Errors */
.system-messages h2,
.system-message-title,
span.problematic {
  color: red;
}

/* Inline Literals */
.docutils.literal {
  font-family: monospace;
  white-space: pre-wrap;
}
/* do not wrap at hyphens and similar: */
.literal > span.pre { white-space: nowrap; }

/* Lists */

/* compact and simple lists: no margin between items */
.simple  li, .simple  ul, .simple  ol,
.compact li, .compact ul, .compact ol,
.simple  > li p, dl.simple  > dd,
.compact > li p, dl.compact > dd {
  margin-top: 0;
  margin-bottom: 0;
}
/* Nested Paragraphs */
p:first-child { margin-top: 0; }
p:last-child { margin-bottom: 0; }
details > p:last-child { margin-bottom: 1em; }

/* Table of Contents */
.contents ul.auto-toc { /* section numbers present */
  list-style-type: none;
}

/* Enumerated Lists */
ol.arabic     { list-style: decimal }
ol.loweralpha { list-style: lower-alpha }
ol.upperalpha { list-style: upper-alpha }
ol.lowerroman { list-style: lower-roman }
ol.upperroman { list-style: upper-roman }

/* Definition Lists and Derivatives */
dt .classifier { font-style: italic }
dt .classifier:before {
  font-style: normal;
  margin: 0.5em;
  content: ":";
}
/* Field Lists and similar */
/* bold field name, content starts on the same line */
dl.field-list,
dl.option-list,
dl.docinfo {
  display: flow-root;
}
dl.field-list > dt,
dl.option-list > dt,
dl.docinfo > dt {
  font-weight: bold;
  clear: left;
  float: left;
  margin: 0;
  padding: 0;
  padding-right: 0.2em;
}
/* Offset for field content (corresponds to the --field-name-limit option) */
dl.field-list > dd,
dl.option-list > dd,
dl.docinfo > dd {
  margin-left:  9em; /* ca. 14 chars in the test examples, fit all Docinfo fields */
}
/* start nested lists on new line */
dd > dl:first-child,
dd > ul:first-child,
dd > ol:first-child {
  clear: left;
}
/* start field-body on a new line after long field names */
dl.field-list > dd > *:first-child,
dl.option-list > dd > *:first-child
{
  display: inline-block;
  width: 100%;
  margin: 0;
}

/* Bibliographic Fields (docinfo) */
dl.docinfo pre.address {
  font: inherit;
  margin: 0.5em 0;
}
dl.docinfo > dd.authors > p { margin: 0; }

/* Option Lists */
dl.option-list > dt { font-weight: normal; }
span.option { white-space: nowrap; }

/* Footnotes and Citations  */

.footnote, .citation { margin: 1em 0; } /* default paragraph skip (Firefox) */
/* hanging indent */
.citation { padding-left: 2em; }
.footnote { padding-left: 1.7em; }
.footnote.superscript { padding-left: 1.0em; }
.citation > .label { margin-left: -2em; }
.footnote > .label { margin-left: -1.7em; }
.footnote.superscript > .label { margin-left: -1.0em; }

.footnote > .label + *,
.citation > .label + * {
  display: inline-block;
  margin-top: 0;
  vertical-align: top;
}
.footnote > .backrefs + *,
.citation > .backrefs + * {
  margin-top: 0;
}
.footnote > .label + p, .footnote > .backrefs + p,
.citation > .label + p, .citation > .backrefs + p {
  display: inline;
  vertical-align: inherit;
}

.backrefs { user-select: none; }
.backrefs > a { font-style: italic; }

/* superscript footnotes */
a[role="doc-noteref"].superscript,
.footnote.superscript > .label,
.footnote.superscript > .backrefs {
  vertical-align: super;
  font-size: smaller;
  line-height: 1;
}
a[role="doc-noteref"].superscript > .fn-bracket,
.footnote.superscript > .label > .fn-bracket {
  /* hide brackets in display but leave for copy/paste */
  display: inline-block;
  width: 0;
  overflow: hidden;
}
[role="doc-noteref"].superscript + [role="doc-noteref"].superscript {
  padding-left: 0.15em; /* separate consecutive footnote references */
  /* TODO: unfortunately, "+" also selects with text between the references. */
}

/* Alignment */
.align-left   {
  text-align: left;
  margin-right: auto;
}
.align-center {
  text-align: center;
  margin-left: auto;
  margin-right: auto;
}
.align-right  {
  text-align: right;
  margin-left: auto;
}
.align-top    { vertical-align: top; }
.align-middle { vertical-align: middle; }
.align-bottom { vertical-align: bottom; }

/* reset inner alignment in figures and tables */
figure.align-left, figure.align-right,
table.align-left, table.align-center, table.align-right {
  text-align: inherit;
}

/* Text Blocks */
.topic { margin: 1em 2em; }
.sidebar,
.admonition,
.system-message {
  margin: 1em 2em;
  border: thin solid;
  padding: 0.5em 1em;
}
div.line-block { display: block; }
div.line-block div.line-block, pre { margin-left: 2em; }

/* Code line numbers: dropped when copying text from the page */
pre.code .ln { display: none; }
pre.code code:before {
  content: attr(data-lineno); /* …, none) fallback not supported by any browser */
  color: gray;
}

/* Tables */
table {
  border-collapse: collapse;
}
td, th {
  border: thin solid silver;
  padding: 0 1ex;
}
.borderless td, .borderless th {
  border: 0;
  padding: 0;
  padding-right: 0.5em /* separate table cells */
}

table > caption {
  text-align: left;
  margin-top: 0.2em;
  margin-bottom: 0.2em;
}
table.captionbelow {
  caption-side: bottom;
}

/* Document Header and Footer */
header { border-bottom: 1px solid black; }
footer { border-top: 1px solid black; }

/* Images are block-level by default in Docutils */
/* New HTML5 block elements: set display for older browsers */
img, header, footer, main, aside, nav, section, figure, video, details {
  display: block;
}
/* inline images */
p img, p video, figure img, figure video {
  display: inline;
}

</style>
<style type="text/css">

/* CSS31_ style sheet for the output of Docutils HTML writers.             */
/* Rules for easy reading and pre-defined style variants.                  */
/*                                                                         */
/* :Author: Günter Milde, based on html4css1.css by David Goodger          */
/* :Id: $Id: plain.css 9081 2022-06-19 20:23:12Z milde $                                                               */
/* :Copyright: © 2015 Günter Milde.                                        */
/* :License: Released under the terms of the `2-Clause BSD license`_,      */
/*    in short:                                                            */
/*                                                                         */
/*    Copying and distribution of this file, with or without modification, */
/*    are permitted in any medium without royalty provided the copyright   */
/*    notice and this notice are preserved.                                */
/*                                                                         */
/*    This file is offered as-is, without any warranty.                    */
/*                                                                         */
/* .. _2-Clause BSD license: http://www.spdx.org/licenses/BSD-2-Clause     */
/* .. _CSS3: https://www.w3.org/Style/CSS/                                 */


/* Document Structure */
/* ****************** */

/* "page layout" */
body {
  margin: 0;
  background-color: #dbdbdb;
  --field-indent: 9em; /* default indent of fields in field lists */
}
main, footer, header {
  line-height:1.6;
  /* avoid long lines --> better reading */
  /* optimum is 45…75 characters/line <http://webtypography.net/2.1.2> */
  /* OTOH: lines should not be too short because of missing hyphenation, */
  max-width: 50rem;
  padding: 1px 2%; /* 1px on top avoids grey bar above title (mozilla) */
  margin: auto;
}
main {
  counter-reset: table figure;
  background-color: white;
}
footer, header {
  font-size: smaller;
  padding: 0.5em 2%;
  border: none;
}

/* Table of Contents */
ul.auto-toc > li > p {
  padding-left: 1em;
  text-indent: -1em;
}
nav.contents ul {
  padding-left: 1em;
}
main > nav.contents ul ul ul ul:not(.auto-toc) {
  list-style-type: '\2B29\ ';
}
main > nav.contents ul ul ul ul ul:not(.auto-toc) {
  list-style-type: '\2B1D\ ';
}

/* Transitions */
hr.docutils {
  width: 80%;
  margin-top: 1em;
  margin-bottom: 1em;
  clear: both;
}

/* Paragraphs */

/* vertical space (parskip) */
p, ol, ul, dl, li,
div.line-block,
.footnote, .citation,
div > math,
table {
  margin-top: 0.5em;
  margin-bottom: 0.5em;
}

h1, h2, h3, h4, h5, h6,
dd, details > p:last-child {
  margin-bottom: 0.5em;
}

/* Lists */
/* ===== */

/* Definition Lists */
/* Indent lists nested in definition lists */
dd > ul:only-child, dd > ol:only-child { padding-left: 1em; }

/* Description Lists */
/* styled like in most dictionaries, encyclopedias etc. */
dl.description {
  display: flow-root;
}
dl.description > dt {
  font-weight: bold;
  clear: left;
  float: left;
  margin: 0;
  padding: 0;
  padding-right: 0.3em;
}
dl.description > dd:after {
  display: table;
  content: "";
  clear: left; /* clearfix for empty descriptions */
}

/* Field Lists */

dl.field-list > dd,
dl.docinfo > dd {
  margin-left: var(--field-indent); /* adapted in media queries or HTML */
}

/* example for custom field-name width */
dl.field-list.narrow > dd {
  --field-indent: 5em;
}
/* run-in: start field-body on same line after long field names */
dl.field-list.run-in > dd p {
  display: block;
}

/* Bibliographic Fields */

/* generally, bibliographic fields use dl.docinfo */
/* but dedication and abstract are placed into divs */
div.abstract p.topic-title {
  text-align: center;
}
div.dedication {
  margin: 2em 5em;
  text-align: center;
  font-style: italic;
}
div.dedication p.topic-title {
  font-style: normal;
}

/* disclosures */
details { padding-left: 1em; }
summary { margin-left: -1em; }

/* Text Blocks */
/* =========== */

/* Literal Blocks */
pre.literal-block, pre.doctest-block,
pre.math, pre.code {
  font-family: monospace;
}

/* Block Quotes and Topics */
bockquote { margin: 1em 2em; }
blockquote p.attribution,
.topic p.attribution {
  text-align: right;
  margin-left: 20%;
}

/* Tables */
/* ====== */

/* th { vertical-align: bottom; } */

table tr { text-align: left; }

/* "booktabs" style (no vertical lines) */
table.booktabs {
  border: 0;
  border-top: 2px solid;
  border-bottom: 2px solid;
  border-collapse: collapse;
}
table.booktabs * {
  border: 0;
}
table.booktabs th {
  border-bottom: thin solid;
}

/* numbered tables (counter defined in div.document) */
table.numbered > caption:before {
  counter-increment: table;
  content: "Table " counter(table) ": ";
  font-weight: bold;
}

/* Explicit Markup Blocks */
/* ====================== */

/* Footnotes and Citations */
/* ----------------------- */

/* line on the left */
.footnote-list {
  border-left: solid thin;
  padding-left: 0.25em;
}

/* Directives */
/* ---------- */

/* Body Elements */
/* ~~~~~~~~~~~~~ */

/* Images and Figures */

/* let content flow to the side of aligned images and figures */
figure.align-left,
img.align-left,
video.align-left,
object.align-left {
  clear: left;
  float: left;
  margin-right: 1em;
}
figure.align-right,
img.align-right,
video.align-right,
object.align-right {
  clear: right;
  float: right;
  margin-left: 1em;
}
/* Stop floating sidebars, images and figures */
h1, h2, h3, h4, footer, header { clear: both; }

/* Numbered figures */
figure.numbered > figcaption > p:before {
  counter-increment: figure;
  content: "Figure " counter(figure) ": ";
  font-weight: bold;
}

/* Admonitions and System Messages */
.caution p.admonition-title,
.attention p.admonition-title,
.danger p.admonition-title,
.error p.admonition-title,
.warning p.admonition-title,
div.error {
  color: red;
}

/* Sidebar */
/* Move right. In a layout with fixed margins, */
/* it can be moved into the margin.            */
aside.sidebar {
  width: 30%;
  max-width: 26em;
  float: right;
  clear: right;
  margin-left: 1em;
  margin-right: -1%;
  background-color: #fffffa;
}


/* Code */
pre.code { padding: 0.7ex }
pre.code, code { background-color: #eeeeee }
/* basic highlighting: for a complete scheme, see */
/* https://docutils.sourceforge.io/sandbox/stylesheets/ */
pre.code .comment, code .comment { color: #5C6576 }
pre.code .keyword, code .keyword { color: #3B0D06; font-weight: bold }
pre.code .literal.string, code .literal.string { color: #0C5404 }
pre.code .name.builtin, code .name.builtin { color: #352B84 }
pre.code .deleted, code .deleted { background-color: #DEB0A1}
pre.code .inserted, code .inserted { background-color: #A3D289}

/* Math */
/* for math-output=MathML (for math-output=HTML, see math.css) */
math .boldsymbol {
  font-weight: bold;
}
mstyle.mathscr, mi.mathscr {
  font-family: STIX;
}

/* Epigraph           */
/* Highlights         */
/* Pull-Quote         */
/* Compound Paragraph */
/* Container          */

/* Inline Markup */
/* ============= */

sup, sub { line-height: 0.8; } /* do not add leading for lines with sup/sub */

/* Inline Literals                                          */
/* possible values: normal, nowrap, pre, pre-wrap, pre-line */
/*   span.docutils.literal { white-space: pre-wrap; }       */

/* Hyperlink References */
a { text-decoration: none; }

/* External Targets       */
/*   span.target.external */
/* Internal Targets       */
/*   span.target.internal */
/* Footnote References    */
/*   a[role="doc-noteref"] */
/* Citation References    */
/*   a.citation-reference */

</style>
</head>
<body>
<main id="galaxite-pfp-design-review">
<h1 class="title">Galaxite-PFP design review</h1>

<p>Galaxite-PFP propagates Pauli frames for the 64 shots of a batch through
Clifford layers at 1.125 GHz, in a hardened shot tile placed eight times and a
top level. Before design work its plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. The plan was then fixed, and the specification and the interface
specification describe the fixed design.</p>
<p>The table keeps the result. Rows R1 to R13 are the findings of the plan review,
and rows C1 to C5 the cases of a second review of the fixed plan. Each row
names the test or run that covers it and what that run gave. The runs are
recorded in <span class="docutils literal">runs/</span>.</p>
<table>
<colgroup>
<col style="width: 5.0%" />
<col style="width: 30.0%" />
<col style="width: 8.0%" />
<col style="width: 25.0%" />
<col style="width: 22.0%" />
<col style="width: 10.0%" />
</colgroup>
<thead>
<tr><th class="head"><p>Id</p></th>
<th class="head"><p>Failing case</p></th>
<th class="head"><p>Severity</p></th>
<th class="head"><p>Fix, or reason for none</p></th>
<th class="head"><p>Test or run that covers it</p></th>
<th class="head"><p>Status</p></th>
</tr>
</thead>
<tbody>
<tr><td><p>R1</p></td>
<td><p>Word <span class="docutils literal">w</span> is issued in cycle 1+w and accepted in cycle 7+w, so word 31
is accepted in cycle 38. Waiting for it before the next boundary gives
37 to 38 cycles a layer and a first word 12 to 13 cycles after the
command. Not waiting lets a stall in cycle 35 drop words 29 to 31,
whose replay reads the next layer's <span class="docutils literal">F_cur</span>, so shots 58 to 63 get
wrong corrections.</p></td>
<td><p>high</p></td>
<td><p>An eight-entry credit FIFO in the pulse merge (the output register and
seven entries), one entry more for each stage that placement adds. Readout words are issued only against
credits, and the boundary waits only for the issue of word 31. Nothing
is dropped or replayed.</p></td>
<td><p>Sustained run printing <span class="docutils literal">layer_cycles</span> 32. Back-pressure run with
<span class="docutils literal">corr_ready</span> low for 1 to 10 cycles from every cycle of a layer,
every word checked.</p></td>
<td><p>passed: sustained run gives <span class="docutils literal">layer_cycles</span> 32, back-pressure run passes</p></td>
</tr>
<tr><td><p>R2</p></td>
<td><p>With all control one stage ahead of the rows, group 0's products land
in group 1, and word 0 of a later layer is read on the boundary edge
with the previous frame. The group-31 bypass also fires on the wrong
cycle.</p></td>
<td><p>medium</p></td>
<td><p><span class="docutils literal">boundary</span> and <span class="docutils literal">twirl_en</span> lead the rows by one cycle, and
<span class="docutils literal">row_valid</span>, <span class="docutils literal">row_group</span> and the readout select travel with them.</p></td>
<td><p>Back-pressure run with back-to-back layers on random tableaux, word 0
of the second layer and every word of the third checked.</p></td>
<td><p>passed in the back-pressure and workload runs</p></td>
</tr>
<tr><td><p>R3</p></td>
<td><p>A generator that starts refilling only after the consuming edge writes
<span class="docutils literal">T[127:124]</span> on the next boundary edge. Qubits 62 and 63 then take a
stale twirl in back-to-back layers.</p></td>
<td><p>medium</p></td>
<td><p>The refill starts on the consuming edge, so <span class="docutils literal">T</span> is full one cycle
before every boundary. An assertion in the lane checks it.</p></td>
<td><p>Batch start and two back-to-back layers with bits 124 to 127 checked
against the model. The assertion is live in every run.</p></td>
<td><p>passed: bits 124 to 127 checked in every run, the lane assertion never fired</p></td>
</tr>
<tr><td><p>R4</p></td>
<td><p>An LFSR stepped four bits a cycle (taps 32, 22, 2, 1) makes
<span class="docutils literal">x16 ^ x11 ^ x1 ^ z0 ^ x0 = 0</span> in every layer of every shot, so the
twirl Paulis are not drawn independently.</p></td>
<td><p>medium</p></td>
<td><p>The output is a nonlinear function of four short LFSRs, with a linear
complexity of 244 per stream, well above the 128 bits of a layer.</p></td>
<td><p>The model's twirl statistics: Berlekamp-Massey linear complexity, rank
of the layer blocks and per-qubit Pauli frequencies.</p></td>
<td><p>passed: linear complexity 244 per stream and at every layer offset, rank 128 of 128, frequencies within bounds</p></td>
</tr>
<tr><td><p>R5</p></td>
<td><p>The latency and throughput goals were judged only by a full sign-off
run. Because CI runs the testbench alone, a lost cycle could land unseen.</p></td>
<td><p>medium</p></td>
<td><p>The testbench fails its run when <span class="docutils literal">layer_cycles</span> is not 32 or
<span class="docutils literal">first_word_latency</span> is over 11.</p></td>
<td><p>A copy of the design with one extra readout stage must fail the
testbench, shown once.</p></td>
<td><p>passed: the planted extra readout stage with no added FIFO entry fails the bench (sign-off faults check, <span class="docutils literal">tests/faults/extra_readout_stage.patch</span>)</p></td>
</tr>
<tr><td><p>R6</p></td>
<td><p>A LAYER sent first after reset can never start and blocks the
BATCH_START behind it. A BATCH_END with no batch open publishes
uncleared frames. A LAYER right after a BATCH_END overwrites <span class="docutils literal">F_cur</span>
during the snapshot copy.</p></td>
<td><p>medium</p></td>
<td><p>A batch-open state. Out-of-order commands are accepted at once, set
<span class="docutils literal">ORDER</span> and are dropped. A batch start waits for the snapshot copy.</p></td>
<td><p>Commands run with each case, the last one in every cycle of the copy,
checking the error flag, the snapshot and the next batch.</p></td>
<td><p>passed in the commands run</p></td>
</tr>
<tr><td><p>R7</p></td>
<td><p>With a plain two-flop reset synchronizer, <span class="docutils literal">cmd_ready</span> stays high for
three edges after <span class="docutils literal">rst_core_n</span> falls, and three commands are accepted
and lost. A register write can likewise be acknowledged and then
erased. The windows are 2.7 ns, 6 ns and 12 ns in the three domains.</p></td>
<td><p>medium</p></td>
<td><p>Non-scan <span class="docutils literal">DFFASRHQNx1</span> synchronizers, asserted at once, released
after two edges and bypassed in test mode. The handshake outputs are
gated by them.</p></td>
<td><p>Resets run dropping each reset alone and together at every cycle
offset in live traffic, checking that no handshake completes from the
first edge with the pin low. The sign-off crossing check on the reset
scheme.</p></td>
<td><p>passed: the reset runs check every edge with a reset pin low</p></td>
</tr>
<tr><td><p>R8</p></td>
<td><p>The head draws about 1.5 W/mm<sup>2</sup>. Scaled from the kit's notes,
single-point bumps on the alternating 50 um grid give about 6% drop
and sources over the pad footprint about 3%, against the 2.25% that
the top then had at 1.25 times its load.</p></td>
<td><p>high (estimate)</p></td>
<td><p>Bumps modeled over their pads, M8 and M9 straps as wide as the cut
rules allow, the split moved to 0.4% for the tile and 2.0% for the top,
and an early grid estimate on the placed top.</p></td>
<td><p>Top IR estimate on the placed floorplan with the macro powers and
estimated cell power, then the sign-off IR check at each level.</p></td>
<td><p>open: the first estimate on the placed top reads 4.16% (VSS) and 3.49% (VDD) against the 2.0% share</p></td>
</tr>
<tr><td><p>R9</p></td>
<td><p>The spine's trunk signals need about 42 um, not 30 um. The tile's logic
needs 46 by 115 um at 54%, not 43 by 108 um, and the outline grows to
about 140 by 720 um. The 10 um channel limit cannot hold for the spine,
which would then have about 360 tracks, because a wire over a tile
cannot reach the spine below M8.</p></td>
<td><p>medium</p></td>
<td><p>The spine is planned at about 42 um and sized from its track count,
the tile from its first synthesis. The 10 um limit holds between
neighbouring tiles of a column.</p></td>
<td><p>Tile synthesis and placement at 54%. Top global route with the tile
abstracts, reading the spine's overflow. The floorplan check measuring
every gap between tiles.</p></td>
<td><p>partly closed: tile placed at 53.7%, spine 42.2 um, gaps 4.06 um; global route of the placed top has no overflow</p></td>
</tr>
<tr><td><p>R10</p></td>
<td><p>The 1,104 SRAM input pins each need about 34 ps more delay at FF, about
three buffers a pin (3,300 cells, 241 um<sup>2</sup>). With the shift hold
buffers this reaches about 12% of the top's cell area against the
limit of 8%.</p></td>
<td><p>medium</p></td>
<td><p>The tableau banks are clocked about 60 ps early, since their read path
has about 500 ps of slack, and the hold delay is added once on the
shared write bus.</p></td>
<td><p>Top clock tree and hold repair, with the hold-buffer area script at
each level.</p></td>
<td><p>open: no clock tree yet</p></td>
</tr>
<tr><td><p>R11</p></td>
<td><p>A SystemVerilog package (<span class="docutils literal">rtl/pfp_pkg.sv</span>) breaks the requirement that
the RTL is Verilog that a plain Verilog reader accepts.</p></td>
<td><p>medium</p></td>
<td><p><span class="docutils literal">SHOTS_PER_TILE</span> is defined in a Verilog header that both levels
include.</p></td>
<td><p>Icarus with <span class="docutils literal"><span class="pre">-g2005</span></span> and Yosys <span class="docutils literal">read_verilog</span> without <span class="docutils literal"><span class="pre">-sv</span></span> read
the whole RTL cleanly.</p></td>
<td><p>passed: Icarus with -g2005 and a Yosys read without -sv take the RTL, in CI</p></td>
</tr>
<tr><td><p>R12</p></td>
<td><p>The boundary path (tap register, AND, seven XOR levels, twirl XOR)
needs about 770 ps at SS in RVT, against about 710 ps left after the
uncertainty and the input budget.</p></td>
<td><p>medium</p></td>
<td><p>The product arrays are mapped to LVT, and SLVT is used only on the
worst endpoints within the 28% limit. Bits 124 to 127 of <span class="docutils literal">F_cur</span> are
held as two flops whose XOR is read, so the trees load a flop directly
and the twirl XOR leaves the path.</p></td>
<td><p>Tile synthesis and placement at SS with scan, clock gates, OCV and
uncertainty, the worst paths read and recorded.</p></td>
<td><p>passed at placement: tile WNS +81.9 ps at SS in LVT with no SLVT; boundary path +104.3 ps</p></td>
</tr>
<tr><td><p>R13</p></td>
<td><p>The platform's models of both macros OR written data into the old
word, so a tableau reload or a second snapshot reads wrong data. The
snapshot model also has one clock and the wrong pins.</p></td>
<td><p>medium</p></td>
<td><p>The project writes its own models of both macros and names them for
the sign-off command.</p></td>
<td><p>Register port run reloading a layer with new data. Snapshot run with
two batches.</p></td>
<td><p>passed in the register and snapshot runs with the project's macro models</p></td>
</tr>
<tr><td><p>C1</p></td>
<td><p>After a release, <span class="docutils literal">snap_avail</span> stays high until the cleared full flag
has come back from <span class="docutils literal">clk_core</span>. A reader that polls it right after its
release takes the old flag for a new snapshot and reads while the next
batch's copy writes, mixing two batches.</p></td>
<td><p>high</p></td>
<td><p><span class="docutils literal">snap_avail</span> falls on the release edge and rises again only after the
synchronized flag has been seen low and then high. A release while it
is low is ignored.</p></td>
<td><p>Snapshot run with a reader that polls <span class="docutils literal">snap_avail</span> right after each
release and checks every word it reads.</p></td>
<td><p>passed in the snapshots and reset-sweep runs</p></td>
</tr>
<tr><td><p>C2</p></td>
<td><p>The asynchronously asserted synchronizer output drives synchronous
resets directly. An assertion close to a clock edge then resets some
flops of a register and not others, so the captured address of a
tableau write can be partly cleared and the row written to the wrong
place.</p></td>
<td><p>high</p></td>
<td><p>Two timed flops after the synchronizer give <span class="docutils literal">rst_sync_n</span>, which every
synchronous reset uses. The asynchronous output only gates the port
handshakes and accept strobes.</p></td>
<td><p>Resets run with a core reset at every cycle offset during tableau
loads, the tableau read back afterwards. The sign-off crossing check.</p></td>
<td><p>fixed in the reset synchronizer; the reset runs pass</p></td>
</tr>
<tr><td><p>C3</p></td>
<td><p>Capture pulses the four scan clocks together, but they arrive through
separate pins and clock trees. Paths between them then have only the 8
ps of hold uncertainty as margin.</p></td>
<td><p>medium</p></td>
<td><p>One scan clock pulses in each capture pattern and the other three stay
low. Stuck-at coverage is kept, because a launching flop is set by
shift.</p></td>
<td><p>Hold in capture mode at the fast corner in the sign-off timing check,
and the pattern rule given to the chip team in the integration notes.</p></td>
<td><p>open: stated as a test rule; no capture pattern exists yet</p></td>
</tr>
<tr><td><p>C4</p></td>
<td><p>A core reset between words 0 to 2 and word 3 of a row clears the
staging. Word 3 then commits a row made of zeros and its own word and
acknowledges it, so a corrupt row is used without any sign.</p></td>
<td><p>high</p></td>
<td><p>Each staged word has a valid bit. Word 3 commits only when words 0 to 2
of the same row are valid, and otherwise writes nothing, sets
<span class="docutils literal">ROW_INCOMPLETE</span> and is acknowledged.</p></td>
<td><p>Register port run checking <span class="docutils literal">ROW_INCOMPLETE</span>. Resets run with a core
reset during a row load and the row read back.</p></td>
<td><p>passed in the registers and resets runs</p></td>
</tr>
<tr><td><p>C5</p></td>
<td><p><span class="docutils literal">cmd_ready</span> depended on the opcode in <span class="docutils literal">cmd_data</span>, so that unknown
opcodes could be accepted at once. That path from input to output has
888.8 - 27 - 400 - 400 = 61.8 ps.</p></td>
<td><p>medium</p></td>
<td><p>The host holds a command stable until it is accepted. A look-ahead
register decodes it, and <span class="docutils literal">cmd_ready</span> comes from flops only. At most
one command is accepted every three cycles.</p></td>
<td><p>Commands run holding each command until accepted and checking when it
is taken. The sign-off port budget check in <span class="docutils literal">func</span>.</p></td>
<td><p>passed: <span class="docutils literal">cmd_ready</span> comes from flops; early sign-off times the port</p></td>
</tr>
</tbody>
</table>
</main>
</body>
</html>
