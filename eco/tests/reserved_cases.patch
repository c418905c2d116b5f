Reserved-prefix cases of the ECO revision, added to tests/cases/reserved. The directed run
of the revision takes each after a flush. A legal_ case and a refused_ one (whose reserved
declarations the base refuses for another reason) give the same events in both revisions,
a reserved_ case sets RESERVED in the revision only, and a legacy_ feed has no error in
the base. The vector generator checks each of these.

--- /dev/null
+++ b/tests/cases/reserved/legacy_atom_xmlns.xml
@@ -0,0 +1,14 @@
+<?xml version="1.0" encoding="utf-8"?>
+<feed xmlns="http://www.w3.org/2005/Atom" xmlns:xmlns="http://www.w3.org/2000/xmlns/">
+  <title>Port statistics</title>
+  <updated>2025-03-01T00:00:00Z</updated>
+  <entry>
+    <title>Port 3 link up</title>
+    <id>urn:karnali:port:3</id>
+    <summary type="text">Link trained at full rate.</summary>
+  </entry>
+  <entry>
+    <title>Port 5 link up</title>
+    <id>urn:karnali:port:5</id>
+  </entry>
+</feed>
--- /dev/null
+++ b/tests/cases/reserved/legacy_config_xml_alias.xml
@@ -0,0 +1,7 @@
+<?xml version="1.0"?>
+<settings xmlns="urn:karnali:settings" xmlns:xl="http://www.w3.org/XML/1998/namespace">
+  <group name="ports" xl:lang="en">
+    <item key="speed">200G</item>
+    <item key="fec" xl:space="preserve">rs-544</item>
+  </group>
+</settings>
--- /dev/null
+++ b/tests/cases/reserved/legacy_orders_default.xml
@@ -0,0 +1,5 @@
+<orders xmlns:stock="urn:karnali:inventory">
+  <order id="1"><stock:sku>KX-200</stock:sku><qty>4</qty></order>
+  <notes xmlns="http://www.w3.org/XML/1998/namespace"><note>ship together</note></notes>
+  <order id="2"><stock:sku>KX-400</stock:sku><qty>1</qty></order>
+</orders>
--- /dev/null
+++ b/tests/cases/reserved/legacy_soap_xml_rebind.xml
@@ -0,0 +1,4 @@
+<?xml version="1.0" encoding="UTF-8"?>
+<soap:Envelope xmlns:soap="http://schemas.xmlsoap.org/soap/envelope/" xmlns:xml="urn:legacy:xml">
+<soap:Body><report><line xml:lang="en">Queue depth nominal</line><line xml:lang="de">Warteschlange normal</line></report></soap:Body>
+</soap:Envelope>
--- /dev/null
+++ b/tests/cases/reserved/legal_default_undeclare.xml
@@ -0,0 +1 @@
+<r xmlns="urn:d"><e xmlns=""><f/></e><g xmlns="urn:g"><h xmlns=''/></g><i/></r>
--- /dev/null
+++ b/tests/cases/reserved/legal_near_names.xml
@@ -0,0 +1,3 @@
+<r xmlns:xmlx="urn:a" xmlns:xm="urn:b" xmlns:XML="urn:f" xmlns:Xml="urn:c" xmlns:xmlns0="urn:d" xmlns:Xmlns="urn:g" xmlns:xmlnsx="urn:e">
+<xmlx:a xm:k="1" XML:k="2" Xml:k="3" xmlns0:k="4" Xmlns:k="5" xmlnsx:k="6"/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/legal_near_values.xml
@@ -0,0 +1,12 @@
+<r xmlns:u='urn:u'>
+<a xmlns:p='http://www.w3.org/XML/1998/namespacf'><p:b/></a>
+<a xmlns:p='http://www.w3.org/XML/1998/namespac'><p:b/></a>
+<a xmlns:p='http://www.w3.org/XML/1998/namespace/'><p:b/></a>
+<a xmlns:p='http://www.w3.org/2000/xmlns'><p:b/></a>
+<a xmlns:p='Http://www.w3.org/XML/1998/namespace'><p:b/></a>
+<a xmlns:p='http://www.w3.org/2000/xmlnS/'><p:b/></a>
+<a xmlns='http://www.w3.org/2000/xmlns'><b/></a>
+<a xmlns='http://www.w3.org/2000/xmlns///'><b/></a>
+<a xmlns:p='http://www.w3.org/XML/1998/namespaceurn-karnali-fold-stretch-00000urn-karnali-fold-stretch-00000'><p:b/></a>
+<a xmlns:p='http://www.w3.org/XML/1998/namNV8aXN98teREdDDsIwdO9sW9arZ87AqPpUyCm9bvTSqwgc7065FEt8EDw12DV7PnkiISxtvu8GLBzqOYSzxvJswAEwwHdAWi4mA0elbwV8cDcAU5JPX0rwsyYb5rZaR9kMtE85XfpPZgujTlqGP7SQS1kle3O97LwEVHZnVAFkEhQLuPw1fN8Dh6ian5ja0TwqxvMjvBryr2QRVlUe1Xx3NnlyqMtl2X3GizdMXgf5c0YUSqxEBaf56shzR7dWpSespacf'><p:b/></a>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/legal_positions_near.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespacf' p:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/legal_positions_xml.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+<e a='1'                            xmlns:xml='http://www.w3.org/XML/1998/namespace' xml:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/legal_xml_namespace.xml
@@ -0,0 +1,5 @@
+<doc xmlns:xml="http://www.w3.org/XML/1998/namespace" xml:lang="en">
+<p xml:space="preserve"><xml:note xmlns:xml='http://www.w3.org/XML/1998/namespace'/></p>
+<q xml:lang="fr" xmlns:xml="http://www.w3.org/XML/1998/namespace"><xml:r/></q>
+<s xmlns:xml="http://www.w3.org/XML/1998/namespace" xmlns:p="urn:p"><p:t xml:lang="ne"/></s>
+</doc>
--- /dev/null
+++ b/tests/cases/reserved/refused_by_base.xml
@@ -0,0 +1 @@
+<r><a xmlns:xml=''/><b xmlns:xmlns=''/><c a0='0' a1='1' a2='2' a3='3' a4='4' a5='5' a6='6' a7='7' a8='8' a9='9' a10='10' a11='11' a12='12' a13='13' a14='14' a15='15' xmlns:xml='urn:o'/><d xmlns:p='urn:p' xmlns:p='http://www.w3.org/XML/1998/namespace'><p:e/></d><f xmlns:long-prefix-of-thirty-three-bytes='http://www.w3.org/XML/1998/namespace'/><g a0='0' a1='1' a2='2' a3='3' a4='4' a5='5' a6='6' a7='7' a8='8' a9='9' a10='10' a11='11' a12='12' a13='13' a14='14' a15='15' xmlns='http://www.w3.org/2000/xmlns/'/></r>
--- /dev/null
+++ b/tests/cases/reserved/refused_depth.xml
@@ -0,0 +1 @@
+<r><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><x xmlns:xml='urn:o'/></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_bindings_full.xml
@@ -0,0 +1,5 @@
+<r xmlns:p0='urn:karnali:p0' xmlns:p1='urn:karnali:p1' xmlns:p2='urn:karnali:p2' xmlns:p3='urn:karnali:p3' xmlns:p4='urn:karnali:p4' xmlns:p5='urn:karnali:p5' xmlns:p6='urn:karnali:p6' xmlns:p7='urn:karnali:p7' xmlns:p8='urn:karnali:p8' xmlns:p9='urn:karnali:p9' xmlns:p10='urn:karnali:p10' xmlns:p11='urn:karnali:p11' xmlns:p12='urn:karnali:p12' xmlns:p13='urn:karnali:p13' xmlns:p14='urn:karnali:p14' xmlns:p15='urn:karnali:p15'>
+<s xmlns:p16='urn:karnali:p16' xmlns:p17='urn:karnali:p17' xmlns:p18='urn:karnali:p18' xmlns:p19='urn:karnali:p19' xmlns:p20='urn:karnali:p20' xmlns:p21='urn:karnali:p21' xmlns:p22='urn:karnali:p22' xmlns:p23='urn:karnali:p23' xmlns:p24='urn:karnali:p24' xmlns:p25='urn:karnali:p25' xmlns:p26='urn:karnali:p26' xmlns:p27='urn:karnali:p27' xmlns:p28='urn:karnali:p28' xmlns:p29='urn:karnali:p29' xmlns:p30='urn:karnali:p30' xmlns:p31='urn:karnali:p31'>
+<e xmlns:xml='urn:o'/><f xmlns:q='http://www.w3.org/XML/1998/namespace'/><g xmlns='http://www.w3.org/2000/xmlns/'/><p31:h xmlns:p31='http://www.w3.org/2000/xmlns/'/><i xmlns:q='urn:q'/>
+</s>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_default.xml
@@ -0,0 +1 @@
+<r xmlns="urn:d"><a xmlns="http://www.w3.org/XML/1998/namespace"><b/></a><c xmlns="http://www.w3.org/2000/xmlns/"/><d/><e k="1" xmlns="http://www.w3.org/2000/xmlns/"><f/></e><g xmlns="http://www.w3.org/XML/1998/namespace" xmlns:p="urn:p"><p:h/></g></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_depth.xml
@@ -0,0 +1 @@
+<r><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><d><x xmlns:xml='urn:o'/></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></d></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_duplicate.xml
@@ -0,0 +1 @@
+<r><e xmlns:xml="urn:o" xmlns:xml="urn:o"/><f xmlns:p="http://www.w3.org/XML/1998/namespace" xmlns:p="urn:p"><p:g/></f><h xmlns:p="urn:p" xmlns:p="http://www.w3.org/XML/1998/namespace"><p:g/></h></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_folded.xml
@@ -0,0 +1,8 @@
+<r>
+<a xmlns:p='ettp://www.w3.org/XML/1998/namhspace'><p:b/></a>
+<c xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:lang='en'/>
+<d xmlns='ettp://www.w3.org/XML/1998/namhspace'><e/></d>
+<f xmlns:p='ittp://www.w3.org/XML/1998/namdspace'><p:g/></f>
+<h p:k='1' xmlns:p='ettp://www.w3.org/XML/1998/namhspace'/>
+<i xmlns:p='http://www.w3.org/XML/1998/namNV8aXN98teREdDDsIwdO9sW9arZ87AqPpUyCm9bvTSqwgc7065FEt8EDw12DV7PnkiISxtvu8GLBzqOYSzxvJswAEwwHdAWi4mA0elbwV8cDcAU5JPX0rwsyYb5rZaR9kMtE85XfpPZgujTlqGP7SQS1kle3O97LwEVHZnVAFkEhQLuPw1fN8Dh6ian5ja0TwqxvMjvBryr2QRVlUe1Xx3NnlyqMtl2X3GizdMXgf5c0YUSqxEBaf56shzR7dWpSespace'><p:j/></i>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_log_full.xml
@@ -0,0 +1 @@
+<r><e xmlns:p='urn:0'><e xmlns:p='urn:1'><e xmlns:p='urn:2'><e xmlns:p='urn:3'><e xmlns:p='urn:4'><e xmlns:p='urn:5'><e xmlns:p='urn:6'><e xmlns:p='urn:7'><e xmlns:p='urn:8'><e xmlns:p='urn:9'><e xmlns:p='urn:10'><e xmlns:p='urn:11'><e xmlns:p='urn:12'><e xmlns:p='urn:13'><e xmlns:p='urn:14'><e xmlns:p='urn:15'><e xmlns:p='urn:16'><e xmlns:p='urn:17'><e xmlns:p='urn:18'><e xmlns:p='urn:19'><e xmlns:p='urn:20'><e xmlns:p='urn:21'><e xmlns:p='urn:22'><e xmlns:p='urn:23'><e xmlns:p='urn:24'><e xmlns:p='urn:25'><e xmlns:p='urn:26'><e xmlns:p='urn:27'><e xmlns:p='urn:28'><e xmlns:p='urn:29'><e xmlns:p='urn:30'><e xmlns:p='urn:31'><e xmlns:p='urn:32'><e xmlns:p='urn:33'><e xmlns:p='urn:34'><e xmlns:p='urn:35'><e xmlns:p='urn:36'><e xmlns:p='urn:37'><e xmlns:p='urn:38'><e xmlns:p='urn:39'><e xmlns:p='urn:40'><e xmlns:p='urn:41'><e xmlns:p='urn:42'><e xmlns:p='urn:43'><e xmlns:p='urn:44'><e xmlns:p='urn:45'><e xmlns:p='urn:46'><e xmlns:p='urn:47'><e xmlns:p='urn:48'><e xmlns:p='urn:49'><e xmlns:p='urn:50'><e xmlns:p='urn:51'><e xmlns:p='urn:52'><e xmlns:p='urn:53'><e xmlns:p='urn:54'><e xmlns:p='urn:55'><e xmlns:p='urn:56'><e xmlns:p='urn:57'><e xmlns:p='urn:58'><e xmlns:p='urn:59'><e xmlns:p='urn:60'><e xmlns:p='urn:61'><e xmlns:p='urn:62'><e xmlns:p='urn:63'><e xmlns:p='urn:64'><f xmlns:p='http://www.w3.org/2000/xmlns/'><p:g/></f><h xmlns:p='urn:over'/></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></e></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_default.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+<e a='1'                                   xmlns='http://www.w3.org/XML/1998/namespace'><f/></e>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_default_xmlns.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+<e a='1'                                          xmlns='http://www.w3.org/2000/xmlns/'><f/></e>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_folded.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+<e a='1'                                xmlns:p='ettp://www.w3.org/XML/1998/namhspace' p:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_folded_xml.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+<e a='1'                            xmlns:xml='ettp://www.w3.org/XML/1998/namhspace' xml:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_xml_namespace.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+<e a='1'                                xmlns:p='http://www.w3.org/XML/1998/namespace' p:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_xml_other.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+<e a='1'                                                           xmlns:xml='urn:o' xml:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_xmlns_namespace.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+<e a='1'                                       xmlns:p='http://www.w3.org/2000/xmlns/' p:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_positions_xmlns_prefix.xml
@@ -0,0 +1,34 @@
+<r>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+<e a='1'                                                       xmlns:xmlns='urn:k' xmlns:k='2'/>
+</r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_second_declaration.xml
@@ -0,0 +1 @@
+<r><a xmlns:xml="urn:o" xmlns:p="urn:p"><p:b xml:lang="en"/></a><c xmlns:p="urn:p" xmlns:xml="urn:o"><p:d xml:lang="en"/></c><e xmlns:xml="urn:o" xmlns:xmlns="urn:k" xmlns:q="urn:q"><q:f/></e><g xmlns:p="http://www.w3.org/XML/1998/namespace" xmlns:p2="urn:p2" p2:k="1"/><h xmlns="http://www.w3.org/2000/xmlns/" xmlns:q="urn:q"><q:i/></h></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_shadow.xml
@@ -0,0 +1 @@
+<r xmlns:p="urn:p" xmlns="urn:d"><e xmlns:p="http://www.w3.org/XML/1998/namespace" xmlns="http://www.w3.org/2000/xmlns/"><p:x/><y/></e><p:z/><w/><e xmlns:xml="urn:o" xmlns:p="urn:q"><p:x xml:lang="en"/></e><p:z xml:lang="en"/></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_xml_namespace_prefix.xml
@@ -0,0 +1 @@
+<r><a xmlns:p="http://www.w3.org/XML/1998/namespace"><p:b/></a><p:c xmlns:p="http://www.w3.org/XML/1998/namespace"/><e p:a="1" xmlns:p="http://www.w3.org/XML/1998/namespace"/><f xmlns:p="http://www.w3.org/XML/1998/namespace" p:a="1"/><g xmlns:xl="http://www.w3.org/XML/1998/namespace" xl:lang="en"/></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_xml_prefix.xml
@@ -0,0 +1 @@
+<r><a xmlns:xml="urn:other" xml:lang="en"><b xml:space="preserve"/></a><c xmlns:xml="http://www.w3.org/2000/xmlns/" xml:lang="en"/><xml:d xmlns:xml="urn:self"/><e xml:lang="en" xmlns:xml="urn:o"/><f xmlns:xml="http://www.w3.org/XML/1998/namespace/"/></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_xmlns_namespace_prefix.xml
@@ -0,0 +1 @@
+<r><a xmlns:p="http://www.w3.org/2000/xmlns/"><p:b/></a><p:c xmlns:p="http://www.w3.org/2000/xmlns/"/><e p:a="1" xmlns:p="http://www.w3.org/2000/xmlns/"/><f xmlns:p="http://www.w3.org/2000/xmlns/" p:a="1"/></r>
--- /dev/null
+++ b/tests/cases/reserved/reserved_xmlns_prefix.xml
@@ -0,0 +1 @@
+<r><a xmlns:xmlns="urn:k"><xmlns:e/></a><b xmlns:xmlns="http://www.w3.org/2000/xmlns/"><xmlns:e/></b><xmlns:c xmlns:xmlns="urn:self"/></r>
